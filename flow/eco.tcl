# ECO on the routed database of blerx_chip, one step (ECO_STEP) a run

set ::eco_flow_dir [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set work $::env(ECO_WORK)
file mkdir $work
set_thread_count $::env(ECO_THREADS)

array set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
}

# Clock-pin slew bar of sign-off, at the typical corner, in ns
set clock_slew_bar 0.150

proc read_views { corners } {
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  if { [llength $corners] > 1 } {
    define_corners {*}$corners
  }
  foreach corner $corners {
    lassign $::corner_views($corner) cells io macros
    set files [list $::platform/lib/$cells.lib $::platform/lib/$io.lib]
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

# Nets of an antenna report and the gate pins it lists for each
proc antenna_pins { file } {
  set pins [dict create]
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> net] } {
      set net [string map {\\ {}} $net]
    } elseif { [regexp {^\s+Pin:\s+(\S+)} $line -> pin] } {
      dict lappend pins $net [string map {\\ {}} $pin]
    }
  }
  close $channel
  return $pins
}

# Decap cells within room of an instance and in its row or the rows beside
proc clear_decaps { inst room } {
  set box [$inst getBBox]
  set height [expr { [$box yMax] - [$box yMin] }]
  set x0 [expr { [$box xMin] - $room }]
  set x1 [expr { [$box xMax] + $room }]
  set y0 [expr { [$box yMin] - $height }]
  set y1 [expr { [$box yMax] + $height }]
  set removed 0
  foreach other [[ord::get_db_block] getInsts] {
    if { ![string match sg13g2_decap* [[$other getMaster] getName]] } {
      continue
    }
    set near [$other getBBox]
    if { [$near xMin] < $x1 && [$near xMax] > $x0 && [$near yMin] < $y1 && [$near yMax] > $y0 } {
      odb::dbInst_destroy $other
      incr removed
    }
  }
  return $removed
}

proc require_file { name } {
  if { ![file exists $::env($name)] } {
    utl::error FLW 140 "$name names $::env($name), which does not exist."
  }
  return $::env($name)
}

# Constraints of one mode alone
# OpenSTA keeps one mode here, so the timer is cleared and the mode's SDC read
# afresh. That drops the parasitics too, and the caller reads them again.
# "flow" is the flow's SDC with the stream outputs out, as in the hook after
# the tree (flow/post_cts.tcl), since with both corners loaded out_clk's
# latency mixes them.
proc read_mode { mode } {
  sta::clear_sta
  set ::clock_tree_built 1
  if { $mode eq "flow" } {
    source $::env(FLOW_SDC)
    set stream [get_ports {out_data[*] out_valid out_sop}]
    set_false_path -to $stream
  } else {
    set ::blerx_mode $mode
    source [file join $::env(BLERX_CONSTRAINTS) blerx_chip.sdc]
  }
  set_propagated_clock [all_clocks]
}

proc spef_unit { file { kind C } } {
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [regexp "^\\*${kind}_UNIT\\s+(\\S+)\\s+(\\S+)" $line -> scale unit] } {
      close $channel
      return [list $scale $unit]
    }
  }
  close $channel
  utl::error FLW 141 "$file has no ${kind}_UNIT line."
}

# A copy of a SPEF with the C_UNIT of another, which scales its capacitance
# as that corner's extraction is scaled
proc spef_copy_c_unit { input_file output_file unit_file } {
  lassign [spef_unit $unit_file] scale unit
  set input [open $input_file]
  set output [open $output_file w]
  while { [gets $input line] >= 0 } {
    if { [string match {\*C_UNIT *} $line] } {
      set line "*C_UNIT $scale $unit"
    }
    puts $output $line
  }
  close $input
  close $output
}

set step $::env(ECO_STEP)

if { $step eq "clock_slew" } {
  # Mends for the register and macro clock pins over ECO_CLOCK_SLEW_NS at the
  # typical corner, on the routed base's nominal extraction, written for the
  # repair step to make (flow/clock_slew.tcl). The bar lies under sign-off's
  # 150 ps, since sign-off extracts the chip anew.
  read_views {typ}
  read_db [require_file ECO_INPUT_ODB]
  read_mode func
  read_spef [require_file ECO_SPEF_TYP]
  source [file join $::eco_flow_dir clock_arrival.tcl]
  source [file join $::eco_flow_dir fanout.tcl]
  source [file join $::eco_flow_dir clock_slew.tcl]
  clock_update
  lassign [clock_slew_sinks_over $clock_slew_bar] count worst worst_pin
  utl::info FLW 216 [format "Base at typical: %d register or macro clock pins over %.0f ps, the worst %s at %.0f ps." \
    $count [expr { 1000 * $clock_slew_bar }] $worst_pin [expr { 1000 * $worst }]]
  set actions [clock_slew_plan $::env(ECO_CLOCK_SLEW_NS) $::env(ECO_CLOCK_SLEW_REACH_UM) \
    $::env(ECO_CLOCK_SLEW_WINDOW_NS) $::env(ECO_CLOCK_SLEW_NEAR_UM)]
  set channel [open $::env(ECO_CLOCK_SLEW_ACTIONS) w]
  foreach action $actions {
    puts $channel $action
  }
  close $channel
  utl::info FLW 217 "[llength $actions] clock-slew mends written."

} elseif { $step eq "repair" } {
  read_views {slow fast}
  read_db [require_file ECO_INPUT_ODB]
  set block [ord::get_db_block]
  array set base_spef [list slow [require_file ECO_SPEF_SLOW] fast [require_file ECO_SPEF_FAST]]
  set margin $::env(HOLD_SLACK_MARGIN)
  set budget [expr { 60 * $::env(ECO_REPAIR_MINUTES) }]

  # Fillers out; decap cells kept aside for the route step
  # This comes before any parasitics are made, since the estimator stops on
  # edits that it did not see (EST-0104).
  set decap_file [open $work/decaps.txt w]
  set decap_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_SPACER" && [string match sg13g2_decap* [$master getName]] } {
      puts $decap_file [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
      incr decap_count
    }
  }
  close $decap_file
  remove_fillers
  utl::info FLW 142 "Set aside $decap_count decap cells."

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

  source [file join $::eco_flow_dir set_rc.tcl]
  set_dont_use $::env(DONT_USE_CELLS)
  # No single-strength buffer in the repair
  # The first whole run put sg13g2_buf_1 cells on BIST bus nets across the
  # die, which routed at 740 fF and 4.6 ns of slew.
  set_dont_use $::env(ECO_WEAK_CELLS)

  # Global routing layers as in the flow (flow/pre_global_route.tcl)
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  set_routing_layers -signal Metal2-Metal5

  # A fresh global route
  # The guides that the database keeps from the flow can miss a pin: on
  # routing run 6, net25542 of the transform lacked its route to
  # fanout25542/A (EST-0026), and repair_design stopped there with RSZ-0074
  # when it built a buffer tree from them. The estimates of changed nets come
  # from this route instead; the wires of unchanged nets stay as routed.
  global_route -congestion_report_file $work/congestion_start.rpt

  # Parasitics: extracted where the wires are kept, estimated on the global
  # route where they are not
  # A net that the repair creates or changes is estimated on its incremental
  # global route as the repair goes, because the estimate was made once from
  # the global route before the SPEF was read. Between rounds every net
  # without wires gets the estimate written into a copy of each corner's
  # SPEF, scaled as that corner's extraction is.
  set estimate_corners {slow fast}
  array set merged_spef [array get base_spef]

  # Names are compared without escapes, which the database, the extraction
  # and the estimate write differently for bit-indexed instances.
  proc unrouted_nets { } {
    set names [dict create]
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" } {
        continue
      }
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        dict set names [string map {\\ {}} [$net getName]] 1
      }
    }
    return $names
  }

  # D_NET blocks of the wanted nets from an estimate, resistance from kohm
  # to the base's ohm
  proc read_estimates { file wanted } {
    set blocks [dict create]
    set channel [open $file]
    set keep 0
    set section ""
    while { [gets $channel line] >= 0 } {
      if { [string match {\*D_NET *} $line] } {
        set name [lindex [split $line] 1]
        set keep [expr { [dict exists $wanted [string map {\\ {}} $name]] && ![dict exists $blocks $name] }]
        set lines {}
        set section ""
      }
      if { !$keep } {
        continue
      }
      if { [string index $line 0] eq "*" } {
        set section $line
      } elseif { $section eq "*RES" } {
        set fields [split [string trim $line] " "]
        if { [llength $fields] != 4 } {
          utl::error FLW 153 "Unparsed resistor in the estimate: $line"
        }
        lset fields 3 [expr { 1000.0 * [lindex $fields 3] }]
        set line [join $fields " "]
      }
      lappend lines $line
      if { $line eq "*END" } {
        dict set blocks $name [join $lines \n]
        set keep 0
      }
    }
    close $channel
    return $blocks
  }

  # Nets that the global route leaves within one tile have no route, so
  # they take the placement estimate.
  proc merge_estimates { } {
    set unrouted [unrouted_nets]
    estimate_parasitics -global_routing -spef_file $::work/estimate.spef
    estimate_parasitics -placement -spef_file $::work/placement.spef
    foreach corner $::estimate_corners {
      set blocks [read_estimates $::work/estimate_$corner.spef $unrouted]
      set routed [dict size $blocks]
      set rest $unrouted
      foreach name [dict keys $blocks] {
        dict unset rest [string map {\\ {}} $name]
      }
      set blocks [dict merge [read_estimates $::work/placement_$corner.spef $rest] $blocks]
      set names $blocks
      set estimated [dict values $blocks]
      # The extraction escapes the dot of a bit-indexed instance name and the
      # estimate does not.
      set unescaped [dict create]
      foreach name [dict keys $blocks] {
        dict set unescaped [string map {\\ {}} $name] 1
      }
      foreach file [list $::work/estimate_$corner.spef $::work/placement_$corner.spef] {
        if { [spef_unit $file] ne {1 PF} || [spef_unit $file R] ne {1 KOHM} } {
          utl::error FLW 143 "$file has units other than those the merge converts."
        }
      }
      lassign [spef_unit $::base_spef($corner)] scale unit
      if { $unit ne "PF" || [spef_unit $::base_spef($corner) R] ne {1 OHM} } {
        utl::error FLW 155 "$::base_spef($corner) has units other than those the merge converts."
      }

      # Base SPEF without those nets, then the estimates. The base's C_UNIT
      # scale (the corner's) applies to the estimates too.
      set input [open $::base_spef($corner)]
      set output [open $::work/merged_$corner.spef w]
      set dropped [dict create]
      set skip 0
      while { [gets $input line] >= 0 } {
        if { [regexp {^\*(\d+) (\S+)$} $line -> index name] \
             && [dict exists $unescaped [string map {\\ {}} $name]] } {
          dict set dropped "*$index" 1
        } elseif { [string match {\*D_NET *} $line] } {
          set net [lindex [split $line] 1]
          set skip [expr { [dict exists $dropped $net] || [dict exists $unescaped [string map {\\ {}} $net]] }]
        }
        if { !$skip } {
          puts $output $line
        } elseif { $line eq "*END" } {
          set skip 0
        }
      }
      close $input
      puts $output [join $estimated \n]
      close $output
      set ::merged_spef($corner) $::work/merged_$corner.spef
      utl::info FLW 144 "$corner: $routed of [dict size $unrouted] unrouted nets estimated on the global\
        route and [expr { [dict size $names] - $routed }] on placement, [dict size $dropped] extracted nets\
        replaced (C_UNIT $scale $unit), [expr { [dict size $unrouted] - [dict size $names] }] left without."
    }
  }

  proc annotate { } {
    foreach corner {slow fast} {
      read_spef -corner $corner $::merged_spef($corner)
    }
  }

  proc report_eco { stage } {
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      set figures {}
      foreach check {max min} {
        lappend figures [expr { 1e9 * [sta::worst_slack_scene $scene $check] }] \
          [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene $check] }]
      }
      utl::info FLW 130 [format "%s, %s: setup %.3f ns (TNS %.2f), hold %.3f ns (TNS %.2f)" \
        $stage $corner {*}$figures]
    }
    utl::info FLW 131 [format "%s: %d slew and %d load misses" $stage \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }

  # Repair in rounds of a few hundred moves under a time budget, as after
  # global routing (flow/post_global_route.tcl)
  # Buffers are not removed: merging two nets stopped the incremental global
  # route with GRT-0013 on a net that the repair had made.
  proc repair_with_budget { check args } {
    set start [clock seconds]
    set min_max [expr { $check eq "setup" ? "max" : "min" }]
    set worst [sta::worst_slack_cmd $min_max]
    set total [sta::total_negative_slack_cmd $min_max]
    while { 1 } {
      repair_timing -$check -max_iterations 300 -repair_tns 100 -skip_buffer_removal {*}$args -verbose
      set worst_gain [expr { [sta::worst_slack_cmd $min_max] - $worst }]
      set total_gain [expr { [sta::total_negative_slack_cmd $min_max] - $total }]
      set worst [sta::worst_slack_cmd $min_max]
      set total [sta::total_negative_slack_cmd $min_max]
      if { $worst_gain < 1e-12 && $total_gain <= -0.05 * $total } {
        break
      }
      if { [clock seconds] - $start > $::budget } {
        utl::warn FLW 145 [format "%s repair stopped at its budget, worst slack %.3f ns." \
          $check [expr { 1e9 * $worst }]]
        break
      }
    }
  }

  # Changed cells placed with every other one locked, wires of the nets
  # whose pins were added, resized, moved or removed destroyed, and those
  # nets routed globally and estimated
  proc settle { round } {
    set block [ord::get_db_block]
    set changed {}
    set now [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      dict set now $name 1
      if { ![dict exists $::before $name] \
           || [lindex [dict get $::before $name] 0] ne [[$inst getMaster] getName] \
           || [lindex [dict get $::before $name] 1] ne [$inst getLocation] } {
        lappend changed $inst
      }
    }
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

    set touched [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $::before $name] } {
        lassign [dict get $::before $name] master location orient
        if { $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] \
             && $orient eq [$inst getOrient] } {
          continue
        }
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
          dict set touched [$net getName] $net
        }
      }
    }
    dict for {name record} $::before {
      if { ![dict exists $now $name] } {
        foreach net_name [lindex $record 3] {
          set net [$block findNet $net_name]
          if { $net ne "NULL" } {
            dict set touched $net_name $net
          }
        }
      }
    }
    dict for {name net} $touched {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -congestion_report_file $::work/congestion_$round.rpt
    utl::info FLW 133 "$round: [llength $changed] cells added or resized, [dict size $touched] nets\
      without wires."
    merge_estimates
    annotate
    global_route -start_incremental
  }

  # An sg13g2_buf_4 beside a driving pin takes all the pin's loads. It goes
  # beside the pin, since a macro's origin can lie far from it.
  set ::eco_buffer_index 0
  proc buffer_beside { driver kind } {
    set block [ord::get_db_block]
    set net [$driver getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    set index [incr ::eco_buffer_index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_${kind}_buffer_$index]
    set buffer_net [odb::dbNet_create $block eco_${kind}_net_$index]
    foreach load $loads {
      $load disconnect
      $load connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    set box [$driver getBBox]
    $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
    $buffer setPlacementStatus PLACED
  }

  # Slow stages of the paths short of the setup margin
  # On routing run 11 single-strength gates of the page queue's read mux
  # drove routed nets of 76 to 115 fF with slews of 1.3 to 1.5 ns. The
  # repair's resizes and pin swaps there gained only on the estimate, which
  # puts such nets 20% under their extraction, and the routed chip kept
  # -0.394 ns. So before any repair, on the routed parasitics, every
  # driver on such a path whose slew exceeds ECO_SETUP_SLEW_NS is
  # buffered beside its pin, and the buffer drives the long wire.
  proc buffer_slow_stages { } {
    set drivers [dict create]
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $::env(ECO_SETUP_MARGIN) -sort_by_slack]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] ne "output" \
             || [get_property $pin slew_max] <= $::env(ECO_SETUP_SLEW_NS) } {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if { ![string match *dbITerm $iterm] } {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if { [$master isPad] || [$master isBlock] || [llength [[$iterm getNet] getBTerms]] > 0 } {
          continue
        }
        dict set drivers [get_full_name $pin] $iterm
      }
    }
    dict for {name driver} $drivers {
      utl::info FLW 162 [format "%s (%s): slew %.3f ns on a path short of the setup margin." $name \
        [[[$driver getInst] getMaster] getName] [get_property [get_pins $name] slew_max]]
      buffer_beside $driver setup
    }
    if { [dict size $drivers] > 0 } {
      global_connect
    }
    utl::info FLW 163 "[dict size $drivers] slow stages on [llength $paths] paths buffered."
  }

  # Slew and load misses that repair_design leaves
  # On routing run 7 it found the two load misses of its extraction (a flop
  # of the access-address CRC table at 320 fF against 300, an SRAM output
  # at 66.5 fF against 64) and left them, and it does not repair tie nets:
  # a tie-high cell holding eight SRAM byte-mask pins over a net 660 um
  # wide gave 0.386 ns of slew at fast against the SRAM's 0.38. A tie net is
  # split in two at its widest gap, each tie cell at its group's centre; any
  # other driver gets an sg13g2_buf_4 beside its pin that takes all its
  # loads. Pad cells' pins face the board and are left out.
  set ::eco_limit_index 0
  proc fix_leftover_limits { } {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text \n] {
      set line [string trim $line]
      if { $line eq "" || [string match {max *} $line] || [string match {Pin *} $line] \
           || [regexp {^-+$} $line] } {
        continue
      }
      if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name] } {
        utl::error FLW 156 "Unparsed line in the limit report: $line"
      }
      # The report prints instance names without the database's escapes
      # of bus brackets.
      set iterm [$block findITerm $name]
      if { $iterm eq "NULL" } {
        set slash [string last / $name]
        set escaped [string map {[ \\[ ] \\]} [string range $name 0 [expr { $slash - 1 }]]]
        set iterm [$block findITerm $escaped[string range $name $slash end]]
      }
      if { $iterm eq "NULL" } {
        if { [$block findBTerm $name] ne "NULL" } {
          continue
        }
        utl::error FLW 159 "$name of the limit report is neither a pin nor a port."
      }
      if { [[[$iterm getInst] getMaster] isPad] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
        continue
      }
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          dict set drivers [$net getName] $candidate
        }
      }
    }
    # Macro outputs get a margin: their Liberty limit (64 fF on the SRAMs)
    # is the chip's smallest, and after ECO 4's route lane 1's lower context
    # SRAM drove A_DOUT[6] at about 66 fF, which its estimate had under the
    # limit. An output whose net's total capacitance at either corner
    # exceeds ECO_MACRO_OUTPUT_CAP_PF is buffered like a miss.
    set near 0
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { ![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" \
             || [llength [$net getBTerms]] > 0 || [dict exists $drivers [$net getName]] } {
          continue
        }
        sta::redirect_string_begin
        report_net -digits 4 [get_full_name [get_nets [$net getName]]]
        set text [sta::redirect_string_end]
        if { ![regexp {Total capacitance: (\S+)} $text -> range] } {
          utl::error FLW 160 "No total capacitance in the report of [$net getName]."
        }
        set total [tcl::mathfunc::max {*}[split $range -]]
        if { $total > $::env(ECO_MACRO_OUTPUT_CAP_PF) } {
          dict set drivers [$net getName] $iterm
          incr near
        }
      }
    }
    utl::info FLW 161 "$near macro outputs over $::env(ECO_MACRO_OUTPUT_CAP_PF) pF taken with the misses."
    set moved 0
    set buffered 0
    dict for {net_name driver} $drivers {
      set net [$driver getNet]
      set inst [$driver getInst]
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
        # The loads are cut in two at the widest gap along the wider side of
        # their spread; the tie cell moves to the first group's centre and a
        # second one of its kind takes the other group.
        set points {}
        foreach load $loads {
          set box [$load getBBox]
          lappend points [list $load [expr { ([$box xMin] + [$box xMax]) / 2 }] \
            [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        }
        set xs [lmap point $points { lindex $point 1 }]
        set ys [lmap point $points { lindex $point 2 }]
        set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
          >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
        set points [lsort -integer -index $axis $points]
        set cut 1
        set widest_gap -1
        for { set index 1 } { $index < [llength $points] } { incr index } {
          set gap [expr { [lindex $points $index $axis] - [lindex $points [expr { $index - 1 }] $axis] }]
          if { $gap > $widest_gap } {
            set widest_gap $gap
            set cut $index
          }
        }
        set groups [list [lrange $points 0 [expr { $cut - 1 }]]]
        if { [llength $points] > 1 } {
          lappend groups [lrange $points $cut end]
        }
        set tie $inst
        foreach group $groups {
          if { $tie eq "NULL" } {
            set index [incr ::eco_limit_index]
            set tie [odb::dbInst_create $block [$inst getMaster] eco_limit_tie_$index]
            set tie_net [odb::dbNet_create $block eco_limit_tie_net_$index]
            [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
            foreach point $group {
              [lindex $point 0] disconnect
              [lindex $point 0] connect $tie_net
            }
          }
          set sum_x 0
          set sum_y 0
          foreach point $group {
            incr sum_x [lindex $point 1]
            incr sum_y [lindex $point 2]
          }
          $tie setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
          $tie setPlacementStatus PLACED
          set tie NULL
        }
        incr moved
      } else {
        buffer_beside $driver limit
        incr buffered
      }
      utl::info FLW 157 "$net_name ([[$inst getMaster] getName]): [llength $loads] loads, over its slew or load limit."
    }
    if { $buffered + $moved > 0 } {
      global_connect
    }
    utl::info FLW 158 "$moved tie nets split in two at their loads and $buffered drivers buffered for slew and load."
  }

  # Figures before the repair
  # The repair builds its buffer trees on placement estimates, and the
  # timer reads the merged SPEFs. On global-route estimates repair_design
  # stopped with RSZ-0074 on net25542 of routing run 6, whose global route
  # reaches 7 of its 8 pins even when routed afresh; the estimates of the
  # changed nets still come from the incremental global route (merge_estimates,
  # whose last estimate is the placement one for the same reason).
  read_mode flow
  estimate_parasitics -placement
  annotate
  report_eco before

  # Slew, load, setup and hold in the flow's constraints
  # The repair splits no net longer than ECO_MAX_WIRE_UM. Setup aims at
  # ECO_SETUP_MARGIN: in ECO 3 the routed setup came out 0.16 ns worse than
  # the estimate before routing (-0.368 against -0.206 ns), since the
  # repaired page-queue nets routed longer than their global route.
  global_route -start_incremental

  # Clock-pin slew mends planned at the typical corner (the clock_slew step)
  source [file join $::eco_flow_dir fanout.tcl]
  source [file join $::eco_flow_dir clock_slew.tcl]
  set actions {}
  set channel [open [require_file ECO_CLOCK_SLEW_ACTIONS]]
  while { [gets $channel line] >= 0 } {
    lappend actions $line
  }
  close $channel
  lassign [clock_slew_apply $actions] slew_moved slew_resized slew_buffered
  utl::info FLW 218 "Clock-pin slew: $slew_moved pins moved, $slew_resized drivers resized,\
    $slew_buffered buffers added."
  settle clock_slew
  report_eco "clock-pin slew mended, estimated"

  buffer_slow_stages
  settle slow_stages
  report_eco "slow stages buffered, estimated"
  repair_design -max_wire_length $::env(ECO_MAX_WIRE_UM) -verbose
  report_eco "repair_design"
  fix_leftover_limits
  report_eco "leftover slew and load"
  repair_with_budget setup -setup_margin $::env(ECO_SETUP_MARGIN)
  report_eco "setup repair"
  repair_with_budget hold -hold_margin $margin
  report_eco "hold repair"
  settle flow
  report_eco "flow, estimated"
  # The settled estimate is worse than the repair's own (ECO 7 on routing
  # run 7: +0.232 ns repaired, +0.085 ns settled), so setup is repaired again
  # on the settled nets, twice at most.
  for { set round 1 } { $round <= 2 && [sta::worst_slack_cmd max] < 1e-9 * $::env(ECO_SETUP_MARGIN) } { incr round } {
    repair_with_budget setup -setup_margin $::env(ECO_SETUP_MARGIN)
    settle flow_setup_$round
    report_eco "flow setup round $round, estimated"
  }

  # Hold in each chip mode, its SDC alone
  # Input ports that the test modes clock through the clock muxes (adc_data,
  # ring_cs_n) are timed only there. After each mode the flow's setup is
  # timed again, and repaired if the round cost more than 10 ps, since hold
  # buffers on those pins delay their functional paths as well.
  foreach mode $::env(ECO_MODES) {
    set flow_setup [sta::worst_slack_cmd max]
    read_mode $mode
    annotate
    report_eco "$mode before"
    repair_with_budget hold -hold_margin $margin
    report_eco "$mode hold repair"
    settle $mode
    report_eco "$mode, estimated"
    read_mode flow
    annotate
    report_eco "flow after $mode"
    if { [sta::worst_slack_cmd max] < $flow_setup - 0.01e-9 } {
      repair_with_budget setup -setup_margin $::env(ECO_SETUP_MARGIN)
      settle ${mode}_setup
      report_eco "flow setup after $mode, estimated"
    }
  }
  # Slew and load once more in the flow's constraints, on the settled nets:
  # on routing run 7 the first pass missed a flop's output at 320 fF that
  # the settled estimate showed again.
  read_mode flow
  annotate
  fix_leftover_limits
  settle limits
  report_eco "flow, limits settled"
  global_route -end_incremental -congestion_report_file $work/congestion_end.rpt

  foreach corner {slow fast} {
    file copy -force $merged_spef($corner) $work/estimate_merged_$corner.spef
  }
  # The typical corner's copy takes the nominal extraction's C_UNIT, for the
  # clock-pin slew of the check at that corner
  spef_copy_c_unit $merged_spef(slow) $work/estimate_merged_typ.spef [require_file ECO_SPEF_TYP]
  write_db $::env(ECO_OUTPUT_ODB)

} elseif { $step eq "check" } {
  # One corner, every chip mode, on the given parasitics
  set corner $::env(ECO_CHECK_CORNER)
  read_views [list $corner]
  read_db [require_file ECO_CHECK_ODB]
  source [file join $::eco_flow_dir clock_slew.tcl]
  set spef [require_file ECO_CHECK_SPEF]
  set table [open $::env(ECO_CHECK_TABLE) w]
  puts $table [join {mode corner class worst total count} \t]
  foreach mode {func bist shift capture} {
    read_mode $mode
    read_spef $spef

    # Every driver of a net with loads must be annotated. Ports, pad outputs
    # and the tree's dummy loads have no wire in the SPEF.
    if { $mode eq "func" } {
      set report $::env(ECO_WORK)/unannotated_$corner.txt
      report_parasitic_annotation -report_unannotated > $report
      set missing {}
      set channel [open $report]
      while { [gets $channel line] >= 0 } {
        set name [string trim $line]
        if { $name eq "" || [string match "Found *" $name] \
             || [[ord::get_db_block] findBTerm $name] ne "NULL" } {
          continue
        }
        set iterm [[ord::get_db_block] findITerm $name]
        if { $iterm eq "NULL" } {
          utl::error FLW 146 "Unparsed line in the annotation report: $line"
        }
        set net [$iterm getNet]
        if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
          continue
        }
        foreach load [$net getITerms] {
          if { [$load isInputSignal] } {
            lappend missing $name
            break
          }
        }
      }
      close $channel
      if { [llength $missing] > 0 } {
        utl::error FLW 147 "[llength $missing] drivers of loaded nets have no parasitics, first\
          [lindex $missing 0]."
      }
      utl::info FLW 154 "Every loaded net is annotated."
    }

    # Setup against every group but the asynchronous one, which is recovery
    set setup {}
    set recovery {}
    foreach group [sta::path_group_names] {
      set path [lindex [find_timing_paths -path_delay max -path_group [list $group] \
                          -sort_by_slack -group_path_count 1] 0]
      if { $path eq "" } {
        continue
      }
      set slack [get_property $path slack]
      if { $group eq "asynchronous" } {
        set recovery $slack
      } elseif { $setup eq "" || $slack < $setup } {
        set setup $slack
      }
    }
    set rows [list \
      [list setup $setup [expr { 1e9 * [sta::total_negative_slack_cmd max] }] \
         [sta::endpoint_violation_count max]] \
      [list recovery $recovery "" ""] \
      [list hold [expr { 1e9 * [sta::worst_slack_cmd min] }] \
         [expr { 1e9 * [sta::total_negative_slack_cmd min] }] [sta::endpoint_violation_count min]] \
      [list slew "" "" [sta::max_slew_violation_count]] \
      [list load "" "" [sta::max_capacitance_violation_count]]]
    foreach row $rows {
      lassign $row class worst total count
      foreach name {worst total} {
        if { [set $name] ne "" } {
          set $name [format %.4f [set $name]]
        }
      }
      puts $table [join [list $mode $corner $class $worst $total $count] \t]
    }

    # Register and macro clock pins over sign-off's bar, its margin as the
    # worst figure
    if { $mode eq "func" } {
      lassign [clock_slew_sinks_over $::clock_slew_bar] count worst worst_pin
      puts $table [join [list $mode $corner clock_slew [format %.4f [expr { $::clock_slew_bar - $worst }]] \
        "" $count] \t]
      utl::info FLW 219 [format "%s: %d register or macro clock pins over %.0f ps, the worst %s at %.0f ps." \
        $corner $count [expr { 1000 * $::clock_slew_bar }] $worst_pin [expr { 1000 * $worst }]]
    }
  }
  if { [info exists ::env(ECO_CHECK_ANTENNAS)] } {
    puts $table [join [list all $corner antenna "" "" [check_antennas]] \t]
  }
  close $table

} elseif { $step eq "judge" } {
  # Every class at least as good as before, within 5 ps, and one better:
  # its worst slack up by more than 5 ps while failing, or fewer failing
  # endpoints with the worst slack no lower. Figures carry 0.1 ps, since ECO 3
  # printed a hold of -0.0002 ns as -0.000 and called its repair "same".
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
  set worse 0
  set better 0
  foreach corner $::env(ECO_JUDGE_CORNERS) {
    set old [read_table $::env(ECO_JUDGE_BEFORE)_$corner.tsv]
    set new [read_table $::env(ECO_JUDGE_AFTER)_$corner.tsv]
    dict for {key figures} $old {
      if { ![dict exists $new $key] } {
        # Antennas are counted on routed layouts alone
        if { [lindex $key 2] eq "antenna" } {
          continue
        }
        utl::error FLW 148 "$key is missing from the check after the repair."
      }
      lassign $figures old_worst old_count
      lassign [dict get $new $key] new_worst new_count
      set verdict same
      if { $old_worst ne "" } {
        if { $new_worst < $old_worst - 0.005 && $new_worst < 0 } {
          set verdict worse
        } elseif { $new_worst > $old_worst + 0.005 && $old_worst < 0 } {
          set verdict better
        } elseif { $old_count ne "" && $new_count < $old_count && $new_worst >= $old_worst } {
          set verdict better
        }
      } elseif { $new_count > $old_count } {
        set verdict worse
      } elseif { $new_count < $old_count } {
        set verdict better
      }
      incr $verdict
      utl::info FLW 149 "$key: $old_worst ($old_count) to $new_worst ($new_count), $verdict"
    }
  }
  if { $worse > 0 || $better == 0 } {
    utl::error FLW 150 "$worse classes worse and $better better: no detailed route."
  }
  utl::info FLW 151 "$better classes better and none worse."

} elseif { $step eq "route" } {
  read_db [require_file ECO_INPUT_ODB]
  set block [ord::get_db_block]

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

  # Room for a diode beside every input of a net that is routed afresh
  # A diode mends a gate only if it shares the gate's lower metal. On routing
  # run 11 the third round's diode left bist_bus[8] at a hold delay cell over
  # the limit, in rows that the restored decap cells filled, where the
  # legaliser must move a diode away from its gate.
  set room [expr { round($::env(ECO_DIODE_ROOM_UM) * [$block getDbUnitsPerMicron]) }]
  set rooms 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { ![$iterm isInputSignal] || [$master isBlock] || [$master isPad] } {
        continue
      }
      set box [[$iterm getInst] getBBox]
      dict lappend occupied [$box yMin] [list [expr { [$box xMin] - $room }] [expr { [$box xMax] + $room }]]
      incr rooms
    }
  }
  set restored 0
  set decaps 0
  set channel [open $work/decaps.txt]
  while { [gets $channel line] >= 0 } {
    lassign $line name master_name x y orient
    incr decaps
    set master [[ord::get_db] findMaster $master_name]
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
  close $channel
  utl::info FLW 135 "Restored $restored of $decaps decap cells, with room for a diode beside $rooms inputs."
  global_connect

  # Detailed route with the flow's options, then antenna repair
  set route_args [list -output_drc $work/eco_route_drc.rpt -output_maze $work/maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
  detailed_route {*}$route_args
  # A net that a round leaves over the limit keeps its wire, and the router
  # builds the same wire again, so the next round takes the decap cells from
  # beside its gates, repairs, and routes that net afresh.
  set round 0
  set report $work/eco_antennas_$round.log
  while { [check_antennas -report_file $report] > 0 && $round < $::env(ECO_ANTENNA_ROUNDS) } {
    set failed [antenna_pins $report]
    set cleared 0
    dict for {name pins} $failed {
      foreach pin $pins {
        set iterm [$block findITerm $pin]
        if { $iterm ne "NULL" } {
          incr cleared [clear_decaps [$iterm getInst] $room]
        }
      }
    }
    repair_antennas
    dict for {name pins} $failed {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 137 "Antenna round [expr { $round + 1 }]: [dict size $failed] nets routed afresh, $cleared decap cells taken away."
    detailed_route {*}$route_args
    incr round
    set report $work/eco_antennas_$round.log
  }
  file copy -force $report $work/eco_antennas.log
  utl::info FLW 136 "Antenna repair took $round rounds."

  # Fillers and supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if { ![design_is_routed] } {
    utl::error FLW 137 "The ECO left nets without wires."
  }
  write_db $::env(ECO_OUTPUT_ODB)

  # Extraction, nominal and for each corner
  # Sign-off scales the kit's capacitance by corner, as the per-corner SPEFs
  # of the stock flow's result do, so the copies take the base's C_UNIT.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/eco.spef
  foreach corner {slow fast typ} {
    spef_copy_c_unit $work/eco.spef $work/eco_$corner.spef [require_file ECO_SPEF_[string toupper $corner]]
  }

} else {
  utl::error FLW 152 "ECO_STEP is $step, not repair, check, judge or route."
}
