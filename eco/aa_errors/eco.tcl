# Functional ECO aa_errors on release 1.0's final database, one step
# (ECO_STEP) a run: names and edit before the frozen flow's route and check
# steps (flow/eco.tcl), paths and judge after them

package require json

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
  read_db [require_file ECO_INPUT_ODB]
  set block [ord::get_db_block]
  set changes [json::json2dict [read [open [require_file ECO_CHANGES]]]]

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

  # Places from the data pins
  # A cell sits at the mean of what it connects to: the driver of a chip net
  # that it reads, a chip register that it reads or feeds, and the other new
  # cells on its nets, which settle over a few rounds.
  set anchors [dict create]
  set neighbours [dict create]
  set members [dict create]
  foreach cell [dict get $changes cells] {
    set name [dict get $cell name]
    dict set anchors $name {}
    dict for {pin reference} [dict get $cell pins] {
      if { [dict exists $reference new] } {
        dict lappend members [dict get $reference new] $name
      } elseif { [dict exists $reference driver] } {
        dict lappend anchors $name [centre [find_inst [lindex [dict get $reference driver] 0]]]
      } elseif { [dict exists $reference net] } {
        foreach iterm [[find_net [dict get $reference net]] getITerms] {
          if { [$iterm isOutputSignal] } {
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
  dict for {net_name names} $members {
    foreach name $names {
      foreach other $names {
        if { $other ne $name } {
          dict lappend neighbours $name $other
        }
      }
    }
  }
  set places [dict create]
  dict for {name points} $anchors {
    if { [llength $points] == 0 } {
      set points [list [centre [lindex [$block getInsts] 0]]]
    }
    dict set places $name [lindex $points 0]
  }
  for { set round 0 } { $round < 30 } { incr round } {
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

  # Connections
  # A clock or reset pin joins the tree's net of the nearest chip register
  # that the synthesis has on the same net.
  foreach cell [dict get $changes cells] {
    set name [dict get $cell name]
    set inst [dict get $new_cells $name]
    lassign [dict get $places $name] x y
    dict for {pin reference} [dict get $cell pins] {
      if { [dict exists $reference new] } {
        set net [dict get $new_nets [dict get $reference new]]
      } elseif { [dict exists $reference net] } {
        set net [find_net [dict get $reference net]]
      } elseif { [dict exists $reference driver] } {
        lassign [dict get $reference driver] driver driver_pin
        set net [[[find_inst $driver] findITerm $driver_pin] getNet]
      } else {
        set best ""
        foreach candidate [dict get $reference beside] {
          lassign $candidate other other_pin
          set other_inst [find_inst $other]
          lassign [centre $other_inst] other_x other_y
          set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
          if { $best eq "" || $distance < $best } {
            set best $distance
            set net [[$other_inst findITerm $other_pin] getNet]
          }
        }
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
  set touched [dict create]
  set pending [lmap net $old_nets { $net getName }]
  while { [llength $pending] > 0 } {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] > 0 } {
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
    if { $loaded } {
      dict set touched [$net getName] 1
      continue
    }
    if { $driver ne "" } {
      if { [is_register $driver] || [[$driver getMaster] isBlock] || [[$driver getMaster] isPad] \
           || [dict exists $new_cells [string map {\\ {}} [$driver getName]]] } {
        dict set touched [$net getName] 1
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
        dict set touched [$net getName] 1
        continue
      }
      foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if { [$iterm isInputSignal] && $other ne "NULL" && [$other getSigType] eq "SIGNAL" } {
          lappend pending [$other getName]
        }
      }
      lappend removed [$driver getName]
      odb::dbInst_destroy $driver
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }

  # Placement of the new cells with every chip cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [string map {\\ {}} [$inst getName]]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Wires of every net with a new, moved or removed pin go, and those nets
  # are routed globally again.
  dict for {name inst} $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach move [dict get $changes rewired] {
    set net [[[find_inst [dict get $move cell]] findITerm [dict get $move pin]] getNet]
    dict set touched [$net getName] 1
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
  set cells_file [open $work/cells_added.txt w]
  dict for {name inst} $new_cells {
    puts $cells_file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  close $cells_file
  utl::info FLW 176 "[dict size $new_cells] cells added, [llength $removed] cells removed,\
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
    set old [read_table [require_file ECO_JUDGE_BEFORE]_$corner.tsv]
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
