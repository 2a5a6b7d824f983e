# ECO on the routed database of blerx_chip
#
# Repairs slew, load, setup and hold on the parasitics extracted from the
# routed chip, then routes again only the nets whose pins were added, resized,
# moved or removed. The stock flow repairs only on placement parasitics here
# (global-route repair is skipped, see flow/config.mk), and the routed wires
# load many nets well beyond what those estimates gave.
#
# Environment, set by flow/flow.mk:
#   ECO_INPUT_ODB   routed database (the stock flow's 6_1_fill.odb)
#   ECO_SPEF        its extracted parasitics (the stock final report's SPEF)
#   ECO_OUTPUT_ODB  result, the ECO variant's 6_1_fill.odb
#   ECO_WORK        folder for this stage's reports
#   ECO_MODES       chip modes whose hold checks are repaired after the
#                   flow's own constraints (constraints/blerx_chip.sdc)
#   ECO_THREADS     thread count (pinned, so that runs repeat)
#   FLOW_SDC, BLERX_CONSTRAINTS, FLOW_HOME, PDK_ROOT, DONT_USE_CELLS, FILL_CELLS

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set pads $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set work $::env(ECO_WORK)
file mkdir $work
set_thread_count $::env(ECO_THREADS)

# Views of both corners, as in the stock flow's repair
array set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
define_corners slow fast
foreach corner {slow fast} {
  lassign $corner_views($corner) cells io macros
  read_liberty -corner $corner $platform/lib/$cells.lib
  read_liberty -corner $corner $pads/$io.lib
  foreach size {64x64 256x64} {
    read_liberty -corner $corner $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$macros.lib
  }
}
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# Constraints of one mode, with the built tree's clock arrivals
# "flow" is the flow's own SDC, which leaves scan_en and test_mode free; the
# chip's modes hold them by case analysis, as at sign-off.
proc read_mode { mode } {
  set ::clock_tree_built 1
  if { $mode eq "flow" } {
    read_sdc $::env(FLOW_SDC)
  } else {
    set ::blerx_mode $mode
    source [file join $::env(BLERX_CONSTRAINTS) blerx_chip.sdc]
  }
  set_propagated_clock [all_clocks]
  # Stream outputs and scan_en held out of the repair, as after the tree
  # (flow/post_cts.tcl): with both corners loaded out_clk's latency mixes
  # them, and scan_en is constant in every chip mode.
  # (OpenSTA reads each calling command as a list, so the ports are named
  # through variables.)
  set stream [get_ports {out_data[*] out_valid out_sop}]
  set scan_en [get_ports scan_en]
  set_false_path -to $stream
  set_false_path -hold -from $scan_en
}
read_mode flow
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# The nets that the repair splits or creates get no parasitics here, and
# placement estimates cannot be mixed with the SPEF (EST-0104). In the first
# whole run that left sg13g2_buf_1 cells driving BIST bus nets across the
# die, which routed at 740 fF and 4.6 ns of slew.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Worst slack of each corner, with both corners loaded
# These are the repair's own figures; sign-off times each corner alone.
proc report_corners { stage } {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 \
                          -sort_by_slack] 0]
      utl::info FLW 130 [format "%s %s %s slack %.3f ns at %s" $stage $corner $delay \
        [expr { 1e9 * [$path slack] }] [get_full_name [get_property $path endpoint]]]
    }
  }
  utl::info FLW 131 [format "%s slew misses %d, load misses %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_corners before

# Every cell's master, place and nets before the edits
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] $nets]
}

# Fillers out; decap cells kept aside
# The decap cells were placed before detailed routing. They are put back
# after placement wherever no new or moved cell took their place.
set decaps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" && [string match sg13g2_decap* [$master getName]] } {
    lappend decaps [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
utl::info FLW 132 "Set aside [llength $decaps] decap cells."

# Global routing layers as in the flow (flow/pre_global_route.tcl)
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal Metal2-Metal5
global_route -start_incremental

# Slew, load and fanout, then setup, then hold in the flow's constraints
repair_design -verbose
report_corners "repair_design"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
report_corners "repair_timing setup"
repair_timing -hold -hold_margin 0.05 -verbose
report_corners "repair_timing hold"

# Hold in each chip mode
# Input ports that the test modes clock through the clock muxes (adc_data,
# ring_cs_n) have hold checks only in those modes. Each mode is read over the
# last, so the later rounds keep the earlier exceptions too. That includes
# the flow's cuts from those ports to core_clk, so in the first whole run
# these rounds found no miss, while shift mode read alone has 62.
foreach mode $::env(ECO_MODES) {
  read_mode $mode
  repair_timing -hold -hold_margin 0.05 -verbose
  report_corners "repair_timing hold $mode"
}

# New, resized and removed cells
set changed {}
set removed_nets [dict create]
set now [dict create]
foreach inst [$block getInsts] {
  dict set now [$inst getName] 1
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
dict for {name record} $before {
  if { ![dict exists $now $name] } {
    foreach net [lindex $record 3] {
      dict set removed_nets $net 1
    }
  }
}
utl::info FLW 133 "[llength $changed] cells added or resized, [dict size $removed_nets] nets of removed cells."

# Placement of those cells with every other one locked
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins were added, resized, moved or removed
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved 1
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location orient
    set moved [expr { $master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] \
                      || $orient ne [$inst getOrient] }]
  }
  if { !$moved } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $removed_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    dict set touched $name $net
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 134 "[dict size $touched] nets touched, wires of $destroyed destroyed."
global_route -end_incremental -congestion_report_file $work/congestion.rpt

# Decap cells back where they still fit
set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isPad] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach decap $decaps {
  lassign $decap name master x y orient
  set right [expr { $x + [$master getWidth] }]
  set free 1
  if { [dict exists $occupied $y] } {
    foreach span [dict get $occupied $y] {
      lassign $span start end
      if { $start < $right && $end > $x } {
        set free 0
        break
      }
    }
  }
  if { $free } {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
utl::info FLW 135 "Restored $restored of [llength $decaps] decap cells."
global_connect

# Detailed route with the flow's options, then antenna repair
set route_args [list -output_drc $work/eco_route_drc.rpt -output_maze $work/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set round 0
while { [check_antennas] > 0 && $round < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $work/eco_antennas.log
utl::info FLW 136 "Antenna repair took $round rounds."

# Fillers and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  utl::error FLW 137 "The ECO left nets without wires."
}
write_db $::env(ECO_OUTPUT_ODB)
