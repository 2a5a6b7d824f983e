# One terminal a pad port, on Metal5
# The floorplan's place_io_terminals gives each signal port a pin on the bond
# pad and another on its pad cell's own pin strip, and the router stops on a
# port with two pins (DRT-0302). The bond pad's pin is kept, since the bond
# wire lands there. It is moved from TopMetal2 to Metal5 of the same pad,
# whose pin stack holds every layer from Metal2 up, because no signal may lie
# above Metal5 (the specification's top signal layer).
set metal5 [[ord::get_db_tech] findLayer Metal5]
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set largest {}
  set largest_area -1
  foreach pin $pins {
    set box [$pin getBBox]
    set area [expr { double([$box dx]) * [$box dy] }]
    if { $area > $largest_area } {
      set largest $pin
      set largest_area $area
    }
  }
  set box [$largest getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach pin $pins {
    odb::dbBPin_destroy $pin
  }
  incr removed [expr { [llength $pins] - 1 }]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $metal5 {*}$corners
  $pin setPlacementStatus FIRM
}
utl::info FLW 90 "Removed $removed second pins from pad ports."

# Layer capacity for global routing
#
# Metal2 carries the cell and macro pins and is kept well under its capacity,
# which roughly halved detailed routing on this kit against a flat 0.2. The
# settings are made here and not in the floorplan, so that the placer's
# routability estimate stays as it was.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5

# Diodes at the SRAM edges
# The SRAM abstracts carry no antenna areas, so the router's antenna check
# cannot see a long net that ends on a macro input or starts on a macro
# output. Each such net gets a diode outside the macro's halo, beside the pin,
# and each gate that a macro output drives gets one beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc ::add_sram_diode { block master net x y } {
  set name "sram_diode_$::diode_total"
  incr ::diode_total
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
set ::diode_total 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set pin_box [$iterm getBBox]
      if { [$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax] } {
        set y [expr { [$macro_box yMin] - 32 * $dbu }]
      } else {
        set y [expr { [$macro_box yMax] + 32 * $dbu }]
      }
      add_sram_diode $block $diode_master $net [$pin_box xMin] $y
    } elseif { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        if { [$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock] } {
          lassign [[$sink getInst] getLocation] x y
          add_sram_diode $block $diode_master $net $x $y
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 91 "Placed $::diode_total diodes at SRAM inputs and at gates driven by SRAM outputs."
