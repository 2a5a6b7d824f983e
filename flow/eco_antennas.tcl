# Diodes beside the gates that the ECO's antenna rounds leave over the limit
# repair_antennas legalises its diode wherever the rows have room. On routing
# run 14 the diodes of net38049 went beside lane 1's scan flops and 15 to
# 90 um from the violating gate, a buffer in the transform, whose 200 um of
# Metal2 reached them only through Metal3, so five rounds rebuilt the same
# wire. Here each violating gate gets its own diode, legalised beside it
# with every other cell locked.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set work $::env(ECO_WORK)
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set microns [$block getDbUnitsPerMicron]

# Gate pins with a violated ratio, with their nets
proc violating_pins { file } {
  set pins [dict create]
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^Net: (\S+)} $line -> net] } {
      set net [string map {\\ {}} $net]
    } elseif { [regexp {^\s+Pin:\s+(\S+)} $line -> pin] } {
      set pin [string map {\\ {}} $pin]
    } elseif { [string match *VIOLATED* $line] } {
      dict set pins $pin $net
    }
  }
  close $channel
  return $pins
}

# Global routing layers as in the flow (flow/pre_global_route.tcl)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5

set route_args [list -output_drc $work/eco_antennas_drc.rpt -output_maze $work/maze_antennas.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
set round 0
set added 0
set report $work/eco_antennas_fix_$round.log
while { [check_antennas -report_file $report] > 0 && $round < $::env(ECO_ANTENNA_FIX_ROUNDS) } {
  # Fill cells out, decap cells kept
  if { $round == 0 } {
    foreach inst [$block getInsts] {
      if { [lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0 } {
        odb::dbInst_destroy $inst
      }
    }
  }
  global_route -start_incremental
  set diodes [dict create]
  dict for {pin_name net_name} [violating_pins $report] {
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if { $net eq "NULL" || $iterm eq "NULL" } {
      utl::error FLW 170 "The antenna report names $pin_name on $net_name, which the database lacks."
    }
    set gate [$iterm getInst]
    set diode [odb::dbInst_create $block $diode_master "eco_antenna_diode_$added"]
    incr added
    $diode setOrient [$gate getOrient]
    $diode setLocation {*}[$gate getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set diodes $diode $gate
  }

  # Only the new diodes move
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $diodes $inst] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {diode gate} $diodes {
    lassign [$diode getLocation] x y
    lassign [$gate getLocation] gate_x gate_y
    set net [[$diode findITerm A] getNet]
    utl::info FLW 171 "Round [expr { $round + 1 }]: [$diode getName] on [$net getName], [expr { abs($x - $gate_x) / double($microns) }] um\
      from [$gate getName] in x and [expr { abs($y - $gate_y) / double($microns) }] um in y."
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental -congestion_report_file $work/congestion_antennas_$round.rpt
  detailed_route {*}$route_args
  incr round
  set report $work/eco_antennas_fix_$round.log
}
if { [check_antennas -report_file $report] > 0 } {
  utl::error FLW 172 "Antennas left after $round rounds of diodes beside their gates ($report)."
}
utl::info FLW 173 "Antenna fix: $added diodes in $round rounds."
if { $added == 0 } {
  exit
}

# Fillers and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if { ![design_is_routed] } {
  utl::error FLW 174 "The antenna fix left nets without wires."
}
write_db $::env(ECO_OUTPUT_ODB)

# Extraction for the ECO's judge, with each corner's copy on the base's C_UNIT
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/eco.spef
foreach corner {slow fast} {
  set unit_line [exec grep -m1 {^\*C_UNIT} $::env(ECO_SPEF_[string toupper $corner])]
  set input [open $work/eco.spef]
  set output [open $work/eco_$corner.spef w]
  while { [gets $input line] >= 0 } {
    if { [string match {\*C_UNIT *} $line] } {
      set line $unit_line
    }
    puts $output $line
  }
  close $input
  close $output
}
