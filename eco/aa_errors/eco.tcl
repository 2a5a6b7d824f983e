# Functional ECO aa_errors on release 1.0's final database, one step
# (ECO_STEP) a run: names and edit before the frozen flow's route and check
# steps (flow/eco.tcl), paths and judge after them

package require json

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set work $::env(ECO_WORK)
file mkdir $work
set step $::env(ECO_STEP)

proc require_file { name } {
  if { ![file exists $::env($name)] } {
    utl::error FLW 170 "$name names $::env($name), which does not exist."
  }
  return $::env($name)
}

# The database escapes the brackets of bus bits in cell and net names.
proc chip_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [chip_name $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 171 "The chip has no cell $name."
  }
  return $inst
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet [chip_name $name]]
  if { $net eq "NULL" } {
    utl::error FLW 172 "The chip has no net $name."
  }
  return $net
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc is_register { inst } {
  return [regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$inst getMaster] getName]]
}

# Liberty of the slow and fast corners, as the frozen ECO reads them
proc read_views { corners } {
  set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  array set views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  if { [llength $corners] > 1 } {
    define_corners {*}$corners
  }
  foreach corner $corners {
    lassign $views($corner) stdcell io macros
    set files [list $cells/$stdcell.lib $cells/$io.lib]
    foreach size {64x64 256x64} {
      lappend files $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$macros.lib
    }
    foreach file $files {
      if { [llength $corners] > 1 } {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

proc report_eco { stage } {
  utl::info FLW 183 [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d load misses" $stage \
    [expr { 1e9 * [sta::worst_slack_cmd max] }] [expr { 1e9 * [sta::worst_slack_cmd min] }] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

if { $step eq "names" } {
  # Cell and net names of the chip, without the database's escapes
  read_db [require_file ECO_INPUT_ODB]
  set channel [open $work/chip_cells.txt w]
  foreach inst [[ord::get_db_block] getInsts] {
    puts $channel "[string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
  }
  close $channel
  set channel [open $work/chip_nets.txt w]
  foreach net [[ord::get_db_block] getNets] {
    puts $channel [string map {\\ {}} [$net getName]]
  }
  close $channel

} elseif { $step eq "edit" } {
  set_thread_count $::env(ECO_THREADS)
  read_views {slow fast}
  read_db [require_file ECO_INPUT_ODB]
  set block [ord::get_db_block]
  set changes [json::json2dict [read [open [require_file ECO_CHANGES]]]]
  set start_cells [dict create]
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
  }

  # Fillers out; decap cells kept aside for the frozen route step, which
  # puts them back where they still fit
  set decap_file [open $work/decaps.txt w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_SPACER" && [string match sg13g2_decap* [$master getName]] } {
      puts $decap_file [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  close $decap_file
  remove_fillers

  # Estimates and cells as in the frozen ECO (flow/eco.tcl)
  source [file join $root flow set_rc.tcl]
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use $::env(ECO_WEAK_CELLS)

  # Global routing layers as in the flow, and a fresh global route for the
  # guides of the nets that keep their wires
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  set_routing_layers -signal Metal2-Metal5
  global_route -congestion_report_file $work/congestion_start.rpt
  global_route -start_incremental

  # New nets and cells
  set new_nets [dict create]
  set new_cells [dict create]
  foreach cell [dict get $changes cells] {
    set name [dict get $cell name]
    set master [[ord::get_db] findMaster [dict get $cell master]]
    if { $master eq "NULL" } {
      utl::error FLW 173 "No master [dict get $cell master] for $name."
    }
    if { [$block findInst [chip_name $name]] ne "NULL" } {
      utl::error FLW 174 "The chip already has a cell $name."
    }
    dict set new_cells $name [odb::dbInst_create $block $master [chip_name $name]]
    dict for {pin reference} [dict get $cell pins] {
      if { [dict exists $reference new] && ![dict exists $new_nets [dict get $reference new]] } {
        set net_name [dict get $reference new]
        dict set new_nets $net_name [odb::dbNet_create $block $net_name]
      }
    }
  }

  # Chip nets that carry a signal: the net itself and, through buffers,
  # every net of its buffer tree, each with the places of its pins
  proc tree_nets { net } {
    set found {}
    set pending [list $net]
    while { [llength $pending] > 0 } {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set points {}
      foreach iterm [$current getITerms] {
        lappend points [centre [$iterm getInst]]
        if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
          foreach output [[$iterm getInst] getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend pending [$output getNet]
            }
          }
        }
      }
      lappend found [list $current $points]
    }
    return $found
  }

  proc nearest_net { trees x y } {
    set best ""
    foreach tree $trees {
      lassign $tree net points
      foreach point $points {
        set distance [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
        if { $best eq "" || $distance < $best } {
          set best $distance
          set chosen [list $net $point]
        }
      }
    }
    return $chosen
  }

  proc chip_net { reference } {
    if { [dict exists $reference net] } {
      return [find_net [dict get $reference net]]
    }
    lassign [dict get $reference driver] driver driver_pin
    return [[[find_inst $driver] findITerm $driver_pin] getNet]
  }

  # Places from the data pins
  # A cell sits at the mean of the chip registers that it feeds, the drivers
  # of the chip signals of its own unit that it reads, and the other new
  # cells on its nets, settled over many rounds. A signal of another unit
  # does not pull, because the lanes read the register table over wires of
  # up to a millimetre. In the third ECO route, with no pull from lane 2's
  # own registers, its entry-0 cells stood 250 um from them and setup
  # missed by 0.115 ns. In the first ECO route
  # the lane's compare cells sat halfway to the table, and lane 2 missed
  # setup by 1.38 ns. In the second, the nearest pin of the table's trees
  # still pulled them 250 um away from lane 2's registers, and it missed by
  # 3.40 ns.
  set anchors [dict create]
  set neighbours [dict create]
  set members [dict create]
  set trees [dict create]
  set registers [dict create]
  foreach cell [dict get $changes cells] {
    set name [dict get $cell name]
    dict set anchors $name {}
    if { [regexp {^sg13g2_s?df} [dict get $cell master]] } {
      dict set registers $name 1
    }
    dict for {pin reference} [dict get $cell pins] {
      if { [dict exists $reference beside] && [dict exists $registers $name] } {
        foreach candidate [dict get $reference beside] {
          dict lappend anchors $name [centre [find_inst [lindex $candidate 0]]]
        }
      } elseif { [dict exists $reference new] } {
        dict lappend members [dict get $reference new] $name
      } elseif { [dict exists $reference driver] || [dict exists $reference net] } {
        set key $reference
        if { ![dict exists $trees $key] } {
          dict set trees $key [tree_nets [chip_net $reference]]
        }
        set unit [string range [dict get $cell source] 0 [string last / [dict get $cell source]]]
        foreach iterm [[chip_net $reference] getITerms] {
          if { [$iterm isOutputSignal] && [string first $unit [string map {\\ {}} [[$iterm getInst] getName]]] == 0
               && [string first / [string range [string map {\\ {}} [[$iterm getInst] getName]] [string length $unit] end]] < 0 } {
            dict lappend anchors $name [centre [$iterm getInst]]
          }
        }
      }
    }
  }
  foreach move [dict get $changes rewired] {
    set reference [dict get $move net]
    if { [dict exists $reference new] } {
      foreach name [dict get $members [dict get $reference new]] {
        dict lappend anchors $name [centre [find_inst [dict get $move cell]]]
      }
    }
  }
  # A new register stands among the registers of its clock gate and reset
  # tree. It neither pulls nor is pulled by the logic on its nets, which
  # would otherwise drift between the table and the lanes.
  dict for {net_name names} $members {
    foreach name $names {
      foreach other $names {
        if { $other ne $name && ![dict exists $registers $name] && ![dict exists $registers $other] } {
          dict lappend neighbours $name $other
        }
      }
    }
  }

  proc settle_places { places anchors neighbours } {
    for { set round 0 } { $round < 200 } { incr round } {
      set next [dict create]
      dict for {name place} $places {
        set points [dict get $anchors $name]
        if { [dict exists $neighbours $name] } {
          foreach other [dict get $neighbours $name] {
            lappend points [dict get $places $other]
          }
        }
        if { [llength $points] == 0 } {
          dict set next $name $place
          continue
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
          incr sum_x [lindex $point 0]
          incr sum_y [lindex $point 1]
        }
        dict set next $name [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
      }
      set places $next
    }
    return $places
  }

  set places [dict create]
  set middle [centre [find_inst [dict get [lindex [dict get $changes rewired] 0] cell]]]
  dict for {name points} $anchors {
    dict set places $name [expr { [llength $points] > 0 ? [lindex $points 0] : $middle }]
  }
  set places [settle_places $places $anchors $neighbours]

  # Connections
  # A chip signal is taken from the net of its buffer tree with the pin
  # nearest to the cell. A clock or reset pin joins the tree's net of the
  # nearest chip register that the synthesis has on the same net, among the
  # nets that still drive fewer loads than the specification's fanout limit.
  # In the fourth ECO route the nearest nets took the four flops beyond it:
  # a reset buffer drove 11 loads and two clock buffers 9.
  proc fanout { net } {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    return $loads
  }
  set tree_pins {}
  foreach cell [dict get $changes cells] {
    set name [dict get $cell name]
    set inst [dict get $new_cells $name]
    lassign [dict get $places $name] x y
    dict for {pin reference} [dict get $cell pins] {
      if { [dict exists $reference new] } {
        set net [dict get $new_nets [dict get $reference new]]
      } elseif { [dict exists $reference beside] } {
        set best ""
        foreach candidate [dict get $reference beside] {
          lassign $candidate other other_pin
          set other_inst [find_inst $other]
          set other_net [[$other_inst findITerm $other_pin] getNet]
          if { [fanout $other_net] >= $::env(ECO_MAX_FANOUT) } {
            continue
          }
          lassign [centre $other_inst] other_x other_y
          set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
          if { $best eq "" || $distance < $best } {
            set best $distance
            set net $other_net
          }
        }
        if { $best eq "" } {
          utl::error FLW 189 "$name/$pin: every net of its tree in the chip drives\
            $::env(ECO_MAX_FANOUT) loads already."
        }
        lappend tree_pins [$inst findITerm $pin]
      } else {
        lassign [nearest_net [dict get $trees $reference] $x $y] net point
      }
      if { $net eq "NULL" } {
        utl::error FLW 175 "$name/$pin has no net in the chip."
      }
      [$inst findITerm $pin] connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }

  # Data pins of the changed registers onto the new logic
  set old_nets {}
  foreach move [dict get $changes rewired] {
    set iterm [[find_inst [dict get $move cell]] findITerm [dict get $move pin]]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    set reference [dict get $move net]
    if { [dict exists $reference new] } {
      $iterm connect [dict get $new_nets [dict get $reference new]]
    } else {
      $iterm connect [find_net [dict get $reference net]]
    }
  }

  # Logic that now drives nothing
  # A combinational cell whose outputs have no load left goes, and so do
  # the nets that it leaves without pins. Its input nets are looked at next.
  set removed {}
  set pending [lmap net $old_nets { $net getName }]
  set lost_pin $pending
  while { [llength $pending] > 0 } {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver ""
    set loaded 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if { $loaded || $driver eq "" || [is_register $driver] || [[$driver getMaster] isBlock] \
         || [[$driver getMaster] isPad] || ![dict exists $start_cells [$driver getName]] } {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if { [$iterm isOutputSignal] && $other ne "NULL" && $other ne $net } {
        foreach load [$other getITerms] {
          if { [$load isInputSignal] } {
            set live 1
          }
        }
      }
    }
    if { $live } {
      continue
    }
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if { [$iterm isInputSignal] && $other ne "NULL" && [$other getSigType] eq "SIGNAL" } {
        lappend pending [$other getName]
        lappend lost_pin [$other getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }

  # Placement of the new cells with every chip cell locked
  proc place_new { start_cells } {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]] } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  place_new $start_cells
  global_connect

  # Repair of the ECO's own logic
  # Every chip cell and net is marked untouchable but the new cells, their
  # nets and the nets that gained or lost a pin. Clock and reset trees stay
  # untouched.
  # The repair then sees the whole chip's timing and changes only these.
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [dict exists $start_cells [$inst getName]]
  }
  set open_nets [dict create]
  foreach inst [$block getInsts] {
    if { ![dict exists $start_cells [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
          dict set open_nets [$net getName] 1
        }
      }
    }
  }
  foreach move [dict get $changes rewired] {
    dict set open_nets [[[[find_inst [dict get $move cell]] findITerm [dict get $move pin]] getNet] getName] 1
  }
  foreach name $lost_pin {
    if { [$block findNet $name] ne "NULL" } {
      dict set open_nets $name 1
    }
  }
  foreach iterm $tree_pins {
    dict unset open_nets [[$iterm getNet] getName]
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [expr { ![dict exists $open_nets [$net getName]] }]
  }

  set ::clock_tree_built 1
  # The estimates come from the global route of the changed nets, which
  # the incremental route gives between the repair's rounds. The first two
  # ECO routes gave 2.3 times the placement estimate's capacitance on
  # lane 2's new nets.
  source $::env(FLOW_SDC)
  set_false_path -to [get_ports {out_data[*] out_valid out_sop}]
  set_false_path -hold -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
  proc settle_routes { } {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
  }
  settle_routes
  report_eco "before repair"
  repair_design -max_wire_length $::env(ECO_MAX_WIRE_UM)
  place_new $start_cells
  settle_routes
  report_eco "after repair_design"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -max_iterations 1000
  place_new $start_cells
  settle_routes
  report_eco "after repair_timing"

  # Hold of the changed and new registers
  # A delay cell goes in front of a data pin whose hold slack lies under the
  # margin at either corner, while its setup slack keeps the margin, four at
  # most. The routed hold of lane 0's match register came out 0.20 ns under
  # its estimate in the second ECO route (-0.016 ns), and the resizer's own
  # hold repair stops where a buffer would follow a chip register.
  set data_pins {}
  foreach move [dict get $changes rewired] {
    lappend data_pins [list [dict get $move cell] [dict get $move pin]]
  }
  dict for {name flag} $registers {
    lappend data_pins [list $name D]
  }
  set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set delays 0
  foreach data_pin $data_pins {
    lassign $data_pin cell_name pin_name
    set register [find_inst $cell_name]
    for { set round 0 } { $round < 4 } { incr round } {
      set pin [get_pins -quiet [$register getName]/$pin_name]
      set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
      set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
      if { $hold >= $::env(HOLD_SLACK_MARGIN) || $setup < 2 * $::env(ECO_SETUP_MARGIN) } {
        break
      }
      set iterm [$register findITerm $pin_name]
      set net [$iterm getNet]
      incr delays
      set delay [odb::dbInst_create $block $delay_master aa_errors_hold_$delays]
      set delay_net [odb::dbNet_create $block aa_errors_hold_net_$delays]
      [$delay findITerm A] connect $net
      [$delay findITerm X] connect $delay_net
      set untouchable [$register isDoNotTouch]
      $register setDoNotTouch 0
      $iterm disconnect
      $iterm connect $delay_net
      $register setDoNotTouch $untouchable
      $delay setLocation {*}[centre $register]
      $delay setPlacementStatus PLACED
      dict set open_nets [$delay_net getName] 1
      place_new $start_cells
      settle_routes
    }
    utl::info FLW 188 [format "%s/%s: hold %.3f ns, setup %.3f ns estimated." $cell_name $pin_name $hold $setup]
  }
  global_connect
  report_eco "after the hold delays ($delays)"
  report_check_types -max_slew -max_capacitance -violators
  set pins {}
  foreach inst [$block getInsts] {
    if { ![dict exists $start_cells [$inst getName]] } {
      set cell [get_cells -quiet [$inst getName]]
      if { [llength $cell] != 1 } {
        utl::error FLW 185 "The timer finds no cell [$inst getName]."
      }
      lappend pins {*}[get_pins -of_objects $cell]
    }
  }
  report_checks -path_delay max -through $pins -group_path_count 3 -digits 3 > $work/paths_estimate.rpt
  report_checks -path_delay min -through $pins -group_path_count 3 -digits 3 >> $work/paths_estimate.rpt

  # The route and its checks take most of an hour, so an estimate that
  # misses stops the stage here.
  foreach min_max {max min} {
    set path [lindex [find_timing_paths -path_delay $min_max -through $pins -sort_by_slack -group_path_count 1] 0]
    set slack [get_property $path slack]
    utl::info FLW 186 [format "Worst %s slack through the new cells, estimated: %.3f ns." \
      [expr { $min_max eq "max" ? "setup" : "hold" }] $slack]
    if { $slack < 0 } {
      utl::error FLW 187 "The new cells miss timing on the estimate."
    }
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  global_connect

  # Wires of every net with a new, moved or removed pin go, and those nets
  # are routed globally again.
  set touched [dict create]
  foreach inst [$block getInsts] {
    if { ![dict exists $start_cells [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  dict for {name flag} $open_nets {
    dict set touched $name 1
  }
  set nets_file [open $work/nets_rerouted.txt w]
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    puts $nets_file $name
  }
  close $nets_file
  global_route -end_incremental -congestion_report_file $work/congestion_end.rpt

  set cells_file [open $work/cells_removed.txt w]
  puts $cells_file [join [lsort $removed] \n]
  close $cells_file
  set added 0
  set cells_file [open $work/cells_added.txt w]
  foreach inst [$block getInsts] {
    if { ![dict exists $start_cells [$inst getName]] } {
      puts $cells_file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
      incr added
    }
  }
  close $cells_file
  utl::info FLW 176 "$added cells added, [llength $removed] cells removed,\
    [llength [dict get $changes rewired]] data pins moved, [dict size $touched] nets to route."
  write_db $::env(ECO_OUTPUT_ODB)

} elseif { $step eq "paths" } {
  # Worst setup and hold paths through the new cells, in functional mode at
  # one corner on the ECO's extraction
  set corner $::env(ECO_PATHS_CORNER)
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  array set views {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  }
  lassign $views($corner) cells io macros
  read_liberty $platform/$cells.lib
  read_liberty $platform/$io.lib
  foreach size {64x64 256x64} {
    read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$macros.lib
  }
  read_db [require_file ECO_INPUT_ODB]
  set ::clock_tree_built 1
  set ::blerx_mode func
  source [file join $::env(BLERX_CONSTRAINTS) blerx_chip.sdc]
  set_propagated_clock [all_clocks]
  read_spef [require_file ECO_PATHS_SPEF]

  set pins {}
  set channel [open [require_file ECO_CELLS_ADDED]]
  while { [gets $channel line] >= 0 } {
    set cell [get_cells -quiet [lindex $line 0]]
    if { [llength $cell] != 1 } {
      utl::error FLW 182 "The timer finds no cell [lindex $line 0]."
    }
    foreach pin [get_pins -of_objects $cell] {
      lappend pins $pin
    }
  }
  close $channel
  set report $::env(ECO_PATHS_REPORT)
  report_checks -path_delay max -through $pins -group_path_count 3 -digits 3 > $report
  report_checks -path_delay min -through $pins -group_path_count 3 -digits 3 >> $report

} elseif { $step eq "judge" } {
  # Every class passes after the ECO, or is no worse than release 1.0's,
  # within 5 ps, and no antenna is left.
  proc read_table { file } {
    set rows [dict create]
    set channel [open $file]
    gets $channel
    while { [gets $channel line] >= 0 } {
      lassign [split $line \t] mode corner class worst total count
      dict set rows "$mode $corner $class" [list $worst $count]
    }
    close $channel
    return $rows
  }
  set failed 0
  foreach corner {slow fast} {
    foreach side {BEFORE AFTER} {
      set file $::env(ECO_JUDGE_$side)_$corner.tsv
      if { ![file exists $file] } {
        utl::error FLW 184 "The check table $file does not exist."
      }
    }
    set old [read_table $::env(ECO_JUDGE_BEFORE)_$corner.tsv]
    set new [read_table $::env(ECO_JUDGE_AFTER)_$corner.tsv]
    dict for {key figures} $new {
      lassign $figures new_worst new_count
      if { ![dict exists $old $key] } {
        utl::error FLW 177 "$key is missing from release 1.0's check."
      }
      lassign [dict get $old $key] old_worst old_count
      set verdict pass
      if { [lindex $key 2] eq "antenna" } {
        if { $new_count > 0 } {
          set verdict fail
        }
      } elseif { $new_worst ne "" } {
        if { $new_worst < 0 && $new_worst < $old_worst - 0.005 } {
          set verdict fail
        }
      } elseif { $new_count > $old_count } {
        set verdict fail
      }
      if { $verdict eq "fail" } {
        incr failed
      }
      utl::info FLW 178 "$key: $old_worst ($old_count) to $new_worst ($new_count), $verdict"
    }
  }
  if { $failed > 0 } {
    utl::error FLW 179 "$failed classes fail after the ECO."
  }
  utl::info FLW 180 "Every class passes after the ECO or is no worse than before."

} else {
  utl::error FLW 181 "ECO_STEP is $step, not names, edit, paths or judge."
}
