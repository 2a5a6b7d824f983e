# Clock tree preparation: trunk, root and the sinks held from the builder
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
source $::env(PROJECT_ROOT)/flow/row_orientation.tcl

# Repeater spacing of the trunk and of every branch built after the tree,
# in microns (derived in the floorplan document, section Clock tree)
set ::cts_repeater_spacing $::env(CTS_BUF_DISTANCE)

proc ::cts_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# SRAM clock pins held from the tree
# The macros are clocked about 1.0 ns ahead of the registers at the slow
# corner to cover their data and address hold. The tree builder balances
# every sink to one latency, so the macro clock pins are taken off the clock
# net here and fed from an early point of the tree afterwards.
set ::cts_macro_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_net NULL
  foreach pin_name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin_name]
    if { [$iterm getNet] != "NULL" } {
      set clock_net [$iterm getNet]
      $iterm disconnect
    }
  }
  lappend ::cts_macro_pins [list $inst $clock_net]
}
utl::info FLW 80 "Clock pins of [llength $::cts_macro_pins] macros held from the tree."

# core_clk pad and the net it drives
set port_net [[$block findBTerm core_clk] getNet]
set pad NULL
foreach iterm [$port_net getITerms] {
  if { [[[$iterm getInst] getMaster] isPad] } {
    set pad [$iterm getInst]
  }
}
if { $pad == "NULL" } {
  utl::error FLW 172 "No pad on the core_clk port."
}
set pad_net [[cts_output $pad] getNet]

# Test clock muxes
# In shift and capture the ADC and ring registers take core_clk through
# their blerx_clock_mux. Each mux is moved to the median of the capture
# flops that it clocks, and its core_clk input is taken off the tree here
# and fed by a branch of its own after it. A capture flop is a flop of the
# mux's domain (directly, through an inverter or through one clock gate)
# whose D input is in the fanout of an input port that reaches at most 64 D
# pins, which leaves out test_mode, scan_en and the resets.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_flops {}
foreach port [all_inputs] {
  if { [get_full_name $port] in $clock_ports } {
    continue
  }
  set data_pins {}
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if { [get_property $pin lib_pin_name] eq "D" } {
      lappend data_pins $pin
    }
  }
  if { [llength $data_pins] > 64 } {
    continue
  }
  foreach pin $data_pins {
    lappend port_flops [[sta::sta_to_db_inst [$pin instance]] getName]
  }
}
set port_flops [lsort -unique $port_flops]

proc ::cts_domain_flops { net } {
  set flops {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_inv_* $master] || [string match sg13g2_*lgcp_* $master] } {
      foreach flop [cts_domain_flops [[cts_output $inst] getNet]] {
        lappend flops $flop
      }
    } elseif { [$inst findITerm CLK] != "NULL" && [[$inst findITerm CLK] getNet] == $net } {
      lappend flops $inst
    }
  }
  return $flops
}

proc ::cts_median { values } {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

set ::cts_test_muxes {}
foreach inst [$block getInsts] {
  if { ![string match *_clock_mux* [$inst getName]] || [cts_output $inst] == "NULL" } {
    continue
  }
  set test_input NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] == $pad_net } {
      set test_input $iterm
    }
  }
  if { $test_input == "NULL" } {
    utl::error FLW 173 "[$inst getName] has no input on the core_clk net."
  }
  set xs {}
  set ys {}
  foreach flop [cts_domain_flops [[cts_output $inst] getNet]] {
    if { [lsearch -sorted $port_flops [$flop getName]] >= 0 } {
      lassign [$flop getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    utl::error FLW 174 "No capture flops found for [$inst getName]."
  }
  # FIRM, because the tree builder would otherwise move the mux to the
  # middle of all the sinks of its domain. The legaliser leaves a FIRM cell
  # alone, so it takes the orientation of its new row here. The orientation
  # comes first, since setOrient mirrors the cell about its origin.
  $inst setOrient [row_orientation_at $block [cts_median $xs] [cts_median $ys]]
  $inst setLocation [cts_median $xs] [cts_median $ys]
  $inst setPlacementStatus FIRM
  $test_input disconnect
  lappend ::cts_test_muxes [list $inst [[$test_input getMTerm] getName]]
  utl::info FLW 175 [format "%s placed at (%.1f, %.1f) beside %d capture flops." [$inst getName] \
    [expr { [cts_median $xs] / double($dbu) }] [expr { [cts_median $ys] / double($dbu) }] [llength $xs]]
}

# Clock gates beside their flops
# A clock gate (sg13g2_slgcp_1) is a weak driver, and the builder puts the
# root of a gated branch in the middle of its flops. One gate left where the
# placer put it drove 80 fF of wire to that root (0.47 ns at the slow
# corner), so each gate is moved to the median of the flops that it clocks.
set gates 0
set gate_points [dict create]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[cts_output $inst] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] > 0 } {
    # The tree builder keys its sinks by location, so of two gates on one
    # point it reconnects only one. A gate is stepped east by a site until
    # its point is free.
    set x [cts_median $xs]
    set y [cts_median $ys]
    while { [dict exists $gate_points "$x $y"] } {
      set x [expr { $x + $site_width }]
    }
    dict set gate_points "$x $y" 1
    $inst setLocation $x $y
    incr gates
  }
}
utl::info FLW 178 "$gates clock gates moved to the median of their flops."

# Root in the middle channel
# The channel lies between the two macro columns. The root buffer is placed
# at its centre line, half way up the core, so that the tree below it is
# symmetric whichever edge the pad is on.
set west_edge [$core xMin]
set east_edge [$core xMax]
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] < $middle_x } {
    set west_edge [expr { max($west_edge, [$box xMax]) }]
  } elseif { [$box xMin] > $middle_x } {
    set east_edge [expr { min($east_edge, [$box xMin]) }]
  }
}
set root_x [expr { ($west_edge + $east_edge) / 2 }]
set root_y [expr { ([$core yMin] + [$core yMax]) / 2 }]

# Trunk from the pad to the root
# The first buffer stands at the core edge next to the pad, so that the pad
# drives one short wire, and repeaters follow at the planned spacing along
# the channel. Every trunk net has a single sink, which the builder leaves
# alone.
set pad_box [$pad getBBox]
set start_x [expr { min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax]) }]
set start_y [expr { min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax]) }]
set length [expr { abs($root_x - $start_x) + abs($root_y - $start_y) }]
set steps [expr { max(1, int(ceil(double($length) / ($::cts_repeater_spacing * $dbu)))) }]
set sinks {}
foreach iterm [$pad_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend sinks $iterm
  }
}
set ::cts_trunk_nets [list $pad_net]
set net $pad_net
for { set index 0 } { $index <= $steps } { incr index } {
  # walk the horizontal leg first, then the vertical one
  set walked [expr { $length * $index / $steps }]
  set leg [expr { abs($root_x - $start_x) }]
  if { $walked <= $leg } {
    set x [expr { $start_x + ($root_x > $start_x ? 1 : -1) * $walked }]
    set y $start_y
  } else {
    set x $root_x
    set y [expr { $start_y + ($root_y > $start_y ? 1 : -1) * ($walked - $leg) }]
  }
  set name [expr { $index == $steps ? "clkbuf_root" : "clkbuf_trunk_$index" }]
  set buffer [odb::dbInst_create $block $clock_buffer $name]
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  lappend ::cts_trunk_nets $net
}
set ::cts_root_sinks {}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $net
  lappend ::cts_root_sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
global_connect
utl::info FLW 176 [format "Trunk of %d buffers from %s to the root at (%.1f, %.1f), %d sinks moved." \
  [expr { $steps + 1 }] [$pad getName] [expr { $root_x / double($dbu) }] [expr { $root_y / double($dbu) }] [llength $sinks]]
