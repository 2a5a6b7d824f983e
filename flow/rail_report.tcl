# Current along the Metal1 rails of a database at 1.25 times the flow's
# power estimate (flow/rail_current.tcl), at the slow corner as in the
# clock-tree stage, on placement parasitics with the tree built. It moves
# nothing; the report lists the worst stretch and feed of each net and every
# one over the target. The sign-off run's power judges the chip
# (make power).
set project $::env(PROJECT_ROOT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {64x64 256x64} {
  read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(RAIL_REPORT_ODB)
set ::env(BLERX_CONSTRAINTS) $project/constraints
set ::clock_tree_built 1
set ::blerx_mode func
source $project/constraints/blerx_chip.sdc
set ::blerx_rc_corner slow
source $project/flow/set_rc.tcl
estimate_parasitics -placement
source $project/flow/rail_current.tcl
rail_current::read_limits $::env(RAIL_CURRENT_LEF)
rail_current::query [ord::get_db_block]
set over [rail_current::over $::env(RAIL_CURRENT_TARGET)]
set report [open $::env(RAIL_REPORT_OUT) w]
puts $report [format "clock cells %.2f mW, other cells %.2f mW scaled by %.4f" \
  [expr { 1e3 * $rail_current::clock_watts }] [expr { 1e3 * $rail_current::other_watts }] $rail_current::other_scale]
foreach line [rail_current::report] {
  puts $report $line
}
puts $report "[llength $over] stretches or feeds over [expr { round(100 * $::env(RAIL_CURRENT_TARGET)) }]% of the bar"
foreach entry $over {
  lassign $entry fraction net y item
  puts $report [format "  %s y %.3f x %.3f to %.3f %s %.1f%%" $net [expr { double($y) / $rail_current::dbu }] \
    [expr { double([lindex $item 0]) / $rail_current::dbu }] [expr { double([lindex $item 1]) / $rail_current::dbu }] \
    [lindex $item 6] [expr { 100 * $fraction }]]
}
close $report
