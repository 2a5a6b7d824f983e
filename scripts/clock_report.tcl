# Clock latency, skew and SRAM clock lead of one corner
#
# Run as: openroad -exit scripts/clock_report.tcl with CLOCK_REPORT_ODB,
# CLOCK_REPORT_CORNER (slow or fast), CLOCK_REPORT_PARASITICS (placement or
# extracted) and CLOCK_REPORT_OUT set. One corner is loaded a session, so a
# generated clock's latency is not mixed between corners. The constraints are
# read in func mode, where every register has one clock. Arrivals are the late
# ones, with the constraints' 5% derate.
set project [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CLOCK_REPORT_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
array set corner_name {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
}
lassign $corner_name($corner) cells pads macros

# Libraries, database and constraints
read_liberty $platform/lib/$cells.lib
read_liberty $platform/lib/$pads.lib
foreach size {64x64 256x64} {
  read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$macros.lib
}
read_db $::env(CLOCK_REPORT_ODB)
set ::env(BLERX_CONSTRAINTS) $project/constraints
set ::clock_tree_built 1
set ::blerx_mode func
source $project/constraints/blerx_chip.sdc
set ::blerx_rc_corner $::env(CLOCK_REPORT_CORNER)
source $project/flow/set_rc.tcl
if { $::env(CLOCK_REPORT_PARASITICS) eq "extracted" } {
  # extract_parasitics fills the database only, so the timer reads the
  # result back through a SPEF file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(CLOCK_REPORT_OUT)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
source $project/flow/clock_arrival.tcl
clock_update

set report [open $::env(CLOCK_REPORT_OUT) w]
puts $report "corner $corner"
puts $report [format "%-34s %6s %9s %9s %9s %9s" group pins min_ns mean_ns max_ns spread_ns]
proc report_group { report name arrivals } {
  if { [llength $arrivals] == 0 } {
    puts $report [format "%-34s %6d" $name 0]
    return
  }
  set sorted [lsort -real $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  puts $report [format "%-34s %6d %9.3f %9.3f %9.3f %9.3f" $name [llength $arrivals] \
    $low [clock_mean $arrivals] $high [expr { $high - $low }]]
}

# Register latency by clock and edge
# Every flop of the kit captures on a rising pin, so a falling-edge flop's
# arrival is counted from the clock's falling edge.
set half_period [dict create core_clk 3.472 adc_clk 10.4165 ring_clk 50.0]
foreach clock_name {core_clk adc_clk ring_clk} {
  foreach edge {rise fall} {
    set arrivals {}
    foreach pin [clock_register_pins $clock_name $edge] {
      set arrival [clock_arrival $pin rise]
      if { $arrival eq "" } {
        continue
      }
      if { $edge eq "fall" } {
        set arrival [expr { $arrival - [dict get $half_period $clock_name] }]
      }
      lappend arrivals $arrival
    }
    if { $clock_name eq "core_clk" && $edge eq "rise" } {
      set core_latency [clock_mean $arrivals]
    }
    if { [llength $arrivals] > 0 } {
      report_group $report "$clock_name $edge flops" $arrivals
    }
  }
}

# SRAM clock lead against the mean core_clk register
set leads {}
foreach pin [get_pins -hierarchical */A_CLK] {
  set arrival [clock_arrival $pin rise]
  if { $arrival eq "" } {
    continue
  }
  lappend leads [expr { $core_latency - $arrival }]
  puts $report [format "lead %-60s %6.3f" [get_full_name $pin] [expr { $core_latency - $arrival }]]
}
report_group $report "sram lead" $leads

# Stream registers and the out_clk toggle
# The toggle flop launches on the falling edge, so its arrival is counted
# from that edge and should equal the stream registers'.
set stream {}
foreach pin [get_fanin -to [get_ports {out_data[*] out_valid out_sop}] -startpoints_only -flat] {
  if { [get_property $pin is_port] } {
    continue
  }
  set arrival [clock_arrival $pin rise]
  if { $arrival ne "" && [llength [get_property $pin clocks]] == 1 } {
    lappend stream $arrival
  }
}
report_group $report "stream registers" $stream
set toggle {}
foreach pin [get_fanin -to [get_ports out_clk] -startpoints_only -flat] {
  if { ![get_property $pin is_port] } {
    lappend toggle [expr { [clock_arrival $pin rise] - 3.472 }]
  }
}
report_group $report "out_clk toggle (fall edge)" $toggle
puts $report [format "toggle_minus_stream_ns %.3f" [expr { [clock_mean $toggle] - [clock_mean $stream] }]]

# Stream slack against out_clk at this corner alone
set stream_ports [get_ports {out_data[*] out_valid out_sop}]
foreach {check delay} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -to $stream_ports -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
    set slack [expr { 1e9 * [$path slack] }]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  puts $report [format "stream_%s_slack_ns %.3f" $check $worst]
}

# Whole design in func mode at this corner
foreach {check delay} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  puts $report [format "worst_%s_slack_ns %.3f %s" $check [expr { 1e9 * [$path slack] }] \
    [get_full_name [get_property $path endpoint]]]
}
sta::with_output_to_variable tns_text { report_tns -digits 3 }
puts $report [string trim $tns_text]

# Clock-pin slew at this corner, over every input pin of the clock tree
# (flow/clock_slew.tcl), against sign-off's bar of 150 ps at the typical
# corner
source $project/flow/clock_slew.tcl
set tree_pins [clock_slew_tree_pins]
set worst_slew 0.0
set worst_pin ""
dict for {name kind} $tree_pins {
  set slew [clock_slew_of $name]
  if { $slew ne "" && $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin $name
  }
}
set over [clock_slew_over $tree_pins 0.150]
puts $report [format "clock_tree_pins %d" [dict size $tree_pins]]
puts $report [format "clock_slew_max_ps %.0f %s" [expr { 1000 * $worst_slew }] $worst_pin]
puts $report [format "clock_pins_over_150ps %d" [llength $over]]
foreach item [lrange $over 0 19] {
  lassign $item name slew kind
  puts $report [format "over %-60s %s %.0f" $name $kind [expr { 1000 * $slew }]]
}

# Delay cells, which hold repair adds, and clock buffers in the database
set block [ord::get_db_block]
set delay_cells 0
set tree 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
    incr delay_cells
  } elseif { [string match clkbuf* [$inst getName]] || [string match macro_clock_branch* [$inst getName]] } {
    incr tree
  }
}
puts $report "delay_cells $delay_cells"
puts $report "clock_buffers $tree"
close $report
