# Timing repair on global-route parasitics, mode by mode, then antenna repair
#
# The flow's constraints leave test_mode and scan_en free but cut the tester
# inputs from core_clk, so the hold checks of the test modes (ring_cs_n and
# adc_data into flops clocked through the test clock muxes) are repaired with
# each mode's own constraints, read alone. OpenSTA keeps a single mode here: a
# second mode beside the flow's corners stopped the wire estimate, so each
# round clears the timer and reads its mode's SDC afresh.

# The stage sources this hook inside a procedure, so the settings that the
# procedures below read are global.
set ::repair_start [clock seconds]
set ::repair_budget [expr { 60 * $::env(GRT_REPAIR_MINUTES) }]
set ::stage_sdc $::env(RESULTS_DIR)/4_cts.sdc
set repair_modes {shift capture}

proc read_repair_mode { mode } {
  sta::clear_sta
  if { $mode eq "flow" } {
    read_sdc $::stage_sdc
  } else {
    set ::blerx_mode $mode
    set ::clock_tree_built 1
    source [file join $::env(BLERX_CONSTRAINTS) blerx_chip.sdc]
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}

proc report_repair_mode { mode step } {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach check {max min} {
      lappend figures [expr { 1e9 * [sta::worst_slack_scene $scene $check] }] \
        [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene $check] }]
    }
    utl::info FLW 100 [format "%s, %s %s: setup %.3f ns (TNS %.2f), hold %.3f ns (TNS %.2f)" \
      $step $mode $corner {*}$figures]
  }
  utl::info FLW 101 [format "%s, %s: %d slew and %d load misses, %.0f s" $step $mode \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr { [clock seconds] - $::repair_start }]]
}

proc count_repair_cells { } {
  set counts [dict create cells 0 buffers 0 delays 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    dict incr counts cells
    if { [string match sg13g2_buf_* $master] } {
      dict incr counts buffers
    } elseif { [string match sg13g2_dlygate* $master] } {
      dict incr counts delays
    }
  }
  return $counts
}

proc route_repaired { report } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

# Repair in rounds of a few hundred moves under a time budget
# A round restarts from the worst endpoint. Repair stops once a round gains
# less than a picosecond of worst slack and less than 5% of total negative
# slack, or when the budget is spent. The release build spent over 30
# minutes on one SRAM data pin at -0.883 ns that buffering could not move.
# Once the hook has run four budgets, setup is no longer repaired, so that
# the hold rounds of the test modes still run in a bounded stage.
proc repair_with_budget { check } {
  set start [clock seconds]
  if { $check eq "setup" && $start - $::repair_start > 4 * $::repair_budget } {
    utl::warn FLW 105 "Setup repair skipped, the hook has run four budgets."
    return
  }
  set min_max [expr { $check eq "setup" ? "max" : "min" }]
  set worst [sta::worst_slack_cmd $min_max]
  set total [sta::total_negative_slack_cmd $min_max]
  set rounds 0
  while { 1 } {
    repair_timing_helper -$check -max_iterations 300
    incr rounds
    set new_worst [sta::worst_slack_cmd $min_max]
    set new_total [sta::total_negative_slack_cmd $min_max]
    set worst_gain [expr { $new_worst - $worst }]
    set total_gain [expr { $new_total - $total }]
    set worst $new_worst
    set total $new_total
    if { $worst_gain < 1e-12 && $total_gain <= -0.05 * $total } {
      break
    }
    if { [clock seconds] - $start > $::repair_budget } {
      utl::warn FLW 102 [format "%s repair stopped after %d rounds at its %d min budget, worst slack %.3f ns." \
        $check $rounds $::env(GRT_REPAIR_MINUTES) [expr { 1e9 * $worst }]]
      break
    }
  }
  utl::info FLW 103 [format "%s repair: %d rounds in %d s." $check $rounds \
    [expr { [clock seconds] - $start }]]
}

set cells_before [count_repair_cells]
report_repair_mode flow "before repair"

# Slew, load and fanout
repair_design_helper
route_repaired congestion_post_repair_design.rpt
report_repair_mode flow "after repair_design"

# Setup and hold in the flow's constraints
# The new cells' nets route longer than the repair estimates them, so setup
# is repaired again once they are routed. Hold comes last, so that no setup
# round undoes it.
# Routing run 6 left the hold round's routed buffers at -0.294 ns of setup
# in the page queue's 128-way read, and sign-off run 7 timed that path at
# -0.616 ns: its nets carry more coupling than the fitted wire RC's average.
# Setup is therefore repaired once more after the hold buffers are routed,
# and every setup round here aims at a margin of 0.15 ns.
set ::env(SETUP_SLACK_MARGIN) 0.15
repair_with_budget setup
route_repaired congestion_post_repair_setup.rpt
repair_with_budget setup
repair_with_budget hold
route_repaired congestion_post_repair_timing.rpt
report_repair_mode flow "after flow repair"
repair_with_budget setup
route_repaired congestion_post_repair_final_setup.rpt
report_repair_mode flow "after setup repair behind hold"
set flow_setup [sta::worst_slack_cmd max]

# Setup and hold in each test mode
# Hold buffers on a tester input add delay to the functional path from the
# same pin (adc_data against adc_clk), so after each mode the flow's setup is
# timed again and repaired if the round cost more than 10 ps.
# Repair after the timer was cleared
# Routing run 6 stopped with signal 11 in the shift round's hold repair, at
# its first inserted buffers: the repair's own update of the global route
# re-entered a timer that sta::clear_sta had rebuilt. Rounds after a clear
# therefore repair on placement parasitics inside one incremental global
# route, which takes every change at its end, and are then timed on the
# global route again.
proc repair_after_clear { checks report } {
  global_route -start_incremental
  estimate_parasitics -placement
  foreach check $checks {
    repair_with_budget $check
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

foreach mode $repair_modes {
  read_repair_mode $mode
  report_repair_mode $mode "before repair"
  repair_after_clear {setup hold} congestion_post_repair_$mode.rpt
  report_repair_mode $mode "after repair"

  read_repair_mode flow
  report_repair_mode flow "after $mode repair"
  if { [sta::worst_slack_cmd max] < $flow_setup - 0.01e-9 } {
    repair_after_clear {setup} congestion_post_repair_${mode}_setup.rpt
    report_repair_mode flow "after setup repair behind $mode"
  }
  set flow_setup [sta::worst_slack_cmd max]
}

# Signal nets over the fanout limit
# Routing run 6 ended with a buffer of repair_design (load_slew26075) on 21
# byte-mask pins of an SRAM, against the kit's limit of 8. Such buffers are
# split by location (flow/fanout.tcl), on placement parasitics inside one
# incremental global route, as after a cleared timer above.
# Hold endpoints that repair_timing left under 0.03 ns at the fast corner
# (RSZ-0064), where setup has over 1 ns to spare, each get a delay cell at
# the pin. Sign-off run 7 timed one scan input of the lane queue at
# -0.0002 ns, which the flow's repair had left at +0.024 ns.
source $::env(PROJECT_ROOT)/flow/fanout.tcl
# The endpoints are taken first, since each search frees the paths of the
# one before. Slack here is in the Liberty's unit, ns.
set hold_ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0.03 \
    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  lappend hold_ends [get_property $path endpoint]
}
set hold_pins {}
foreach pin $hold_ends {
  if { [get_property $pin is_port] } {
    continue
  }
  set setup_paths [find_timing_paths -path_delay max -corner slow -to $pin]
  if { [llength $setup_paths] > 0 && [get_property [lindex $setup_paths 0] slack] > 1.0 } {
    lappend hold_pins [get_full_name $pin]
  }
}
global_route -start_incremental
estimate_parasitics -placement
fanout_repair_signals
# The cells are added in the database, since insert_buffer inside the
# incremental route stopped with EST-0104 (inconsistent parasitics state).
set mended 0
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
foreach name $hold_pins {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  set delay [odb::dbInst_create $block $delay_master hold_mend_$mended]
  set delay_net [odb::dbNet_create $block hold_mend_net_$mended]
  $iterm disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delay_net
  $iterm connect $delay_net
  $delay setLocation {*}[[$iterm getInst] getLocation]
  $delay setPlacementStatus PLACED
  incr mended
}
if { $mended > 0 } {
  global_connect
}
utl::info FLW 198 "$mended hold endpoints under 0.03 ns at the fast corner mended with a delay cell."
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_fanout.rpt
estimate_parasitics -global_routing
report_repair_mode flow "after fanout repair"

set cells_after [count_repair_cells]
utl::info FLW 104 [format "Repair on global-route parasitics added %d cells, %d buffers and %d delay cells in %d s." \
  [expr { [dict get $cells_after cells] - [dict get $cells_before cells] }] \
  [expr { [dict get $cells_after buffers] - [dict get $cells_before buffers] }] \
  [expr { [dict get $cells_after delays] - [dict get $cells_before delays] }] \
  [expr { [clock seconds] - $::repair_start }]]

# Antenna repair with a margin on the ratio
#
# Each repair after detailed routing costs another pass of the router, so the
# diodes are placed here with 30% to spare.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

# The stage wrote its guides before this hook, and repair changed the nets since.
write_guides $::env(RESULTS_DIR)/route.guide
