# Core cells whose orientation disagrees with their row
# A cell that the flow places itself and holds FIRM is not legalised, and in
# the wrong orientation its VDD pin lies on the row's VSS rail. The test
# clock muxes of routing run 11 stood so, and only the final report's supply
# connectivity check found them.
proc ::row_orientation_misses { block } {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  set matching [dict create R0 {R0 MY} MY {R0 MY} MX {MX R180} R180 {MX R180}]
  set misses {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isPad] || [$master getType] ne "CORE" || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    set row_orient ""
    foreach row $rows {
      lassign $row y x_min x_max orient
      if { $y == [$box yMin] && $x_min <= [$box xMin] && [$box xMax] <= $x_max } {
        set row_orient $orient
        break
      }
    }
    if { $row_orient eq "" || [$inst getOrient] ni [dict get $matching $row_orient] } {
      lappend misses [list [$inst getName] [$inst getOrient] $row_orient]
    }
  }
  return $misses
}

proc ::row_orientation_at { block x y } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax] } {
      return [$row getOrient]
    }
  }
  utl::error FLW 199 "No row starts at y [expr { $y / double([$block getDbUnitsPerMicron]) }] um under x [expr { $x / double([$block getDbUnitsPerMicron]) }] um."
}

proc ::check_row_orientation { block stage } {
  set misses [row_orientation_misses $block]
  foreach miss [lrange $misses 0 9] {
    lassign $miss name orient row_orient
    utl::warn FLW 200 "$name stands $orient on a row of orientation $row_orient."
  }
  if { [llength $misses] > 0 } {
    utl::error FLW 201 "[llength $misses] cells disagree with their rows' orientation $stage."
  }
  utl::info FLW 202 "Every core cell agrees with its row's orientation $stage."
}
