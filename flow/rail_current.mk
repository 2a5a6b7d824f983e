# Settings of the rail current query and mend (flow/rail_current.tcl), read
# by the clock-tree stage (flow/config.mk) and the final report (flow/flow.mk)
# Current along the Metal1 rails at 1.25 times the flow's power estimate
# (flow/rail_current.tcl): after the tree, cells leave every stretch and
# feed over RAIL_CURRENT_TARGET of the bar (70% of the LEF limit), and the
# stage fails if one stays over the bar. Release 1.4's tree put eight
# sg13g2_buf_16 of one level in the two rows beside one VSS rail, which
# carried 117.6% of the bar on the sign-off run's power.
# The peak is the workload's of sign-off run 19 (release 1.4).
export RAIL_CURRENT_PEAK_MW = 208.6
export RAIL_CURRENT_TARGET = 0.8
export RAIL_CURRENT_ROUNDS = 4
# Reach of a move along the row
export RAIL_CURRENT_REACH_UM = 80
export RAIL_CURRENT_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
