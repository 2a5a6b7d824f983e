# One terminal a pad port, on Metal5
# The floorplan's place_io_terminals gives each signal port a pin on the bond
# pad and another on the pad cell's own pad pin, both on TopMetal2, and the
# router stops on a port with two pins (DRT-0302). The pad cell's pin is kept
# and moved to Metal5, where the cell's pad pin has the same strip, because no
# signal may lie above Metal5 (the specification's top signal layer). The
# bond pad abuts that strip on every layer, so the bond wire's net is whole.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set kept {}
  set kept_area -1
  foreach pin $pins {
    set box [$pin getBBox]
    set area [expr { double([$box dx]) * [$box dy] }]
    if { $kept_area < 0 || $area < $kept_area } {
      set kept $pin
      set kept_area $area
    }
  }
  set box [$kept getBBox]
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

# Clock nets without non-default rules
# The global router aborted with GRT-0183 (heap underflow in its 3D maze
# route) on the clock root net clknet_0_u_core/_2450_, which carried the
# tree's double-spacing rule, in its reroute after antenna repair (routing
# run 10). The root nets then route at the default spacing.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 91 "Non-default rules taken off $ndr_nets nets."

# Layer capacity for global routing
#
# Metal2 carries the cell and macro pins and is kept well under its
# capacity, which shortens detailed routing on this kit against a flat 0.2.
# The settings are made here and not in the floorplan, so that the placer's
# routability estimate stays as it was. These are the first routed chip's
# figures. The release build needed 0.45 and 0.3 on Metal2 and Metal3 only
# while the filter's branch bus ran around the end of the west macro stack,
# and the shared band of the filter and the transform has removed that
# detour.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5
