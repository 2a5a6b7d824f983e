# Routed length of every signal and clock net by layer, and its via count
# by cut, from a routed database, for the wire RC fit of
# scripts/calibrate_rc.py.
# Environment: RC_ODB (routed database), RC_OUT (table to write)

read_db $::env(RC_ODB)
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  set kind [$layer getType]
  if { [$layer getRoutingLevel] > 0 || $kind eq "CUT" } {
    lappend layers [list [$layer getNumber] [$layer getName] [expr { [$layer getRoutingLevel] > 0 }]]
  }
}
set dbu [$tech getDbUnitsPerMicron]
set out [open $::env(RC_OUT) w]
puts $out "net\ttype\t[join [lmap entry $layers { lindex $entry 1 }] \t]"
set count 0
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if { ($type ne "SIGNAL" && $type ne "CLOCK") || [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set lengths [drt::route_layer_lengths $wire]
  set row [list [$net getName] $type]
  foreach entry $layers {
    lassign $entry number name routing
    set value [lindex $lengths $number]
    lappend row [expr { $routing ? $value / double($dbu) : $value }]
  }
  puts $out [join $row \t]
  incr count
}
close $out
utl::info FLW 150 "Wrote routed lengths of $count nets to $::env(RC_OUT)."
