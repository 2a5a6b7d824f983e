# Current along the Metal1 rails and into their Via1 feeds at 1.25 times
# the estimated power, and the mend of the stretches over the target
#
# Each standard cell draws its current from the VDD rail and the VSS rail at
# the edges of its row. Between two neighbouring feeds (the via stacks that
# land on a rail) a cell's current divides in inverse proportion to its
# distance from them, and beyond the last feed the rail carries all that its
# cells draw, as the project's current-density check (scripts/current_density.py)
# takes it from the sign-off run's power. Here the power is the flow's own
# estimate, in two parts. A cell that drives a clock net toggles with its
# clock on any workload, so its Liberty power with the clock's own activity
# stands as it is. The power of the other cells depends on the workload,
# and the timer's default activity puts the chip at several times the
# workload's peak. Their Liberty power is therefore scaled so that the
# standard cells together draw the peak power given (RAIL_CURRENT_PEAK_MW,
# the sign-off run's peak of the whole chip, macros and pads included, so
# that the scale errs high). The Liberty power is that of the stage's
# first corner. The query covers every rail piece of both nets.
#
# rail_current_mend moves cells out of each stretch over the target, one at
# a time and the largest share first, to the nearest free sites of the row
# one to four rows up or down whose rails take them with the least density,
# then legalises and queries again. A row one or three up or down keeps one
# of the cell's rails and changes the other; two or four rows change both.
#
# Procedures:
#   rail_current_query block         rails, feeds and cell currents of the block
#   rail_current_stretches           density of every stretch
#   rail_current_mend target rounds  mend, returns the stretches over the target
#   rail_current_report path         worst figures, as text

namespace eval rail_current {
  variable scale 1.25
  variable share 0.7
  variable volts 1.2
  variable layer Metal1
  variable cut Via1
  variable nets {VDD VSS}
  # Filled by query
  variable dbu
  variable block
  variable limit
  variable cut_limit
  variable rails
  variable feeds
  variable loads
  variable cell_amps
  variable row_orient
  variable row_height
  variable moved 0
  variable row_pieces
  variable taken
  variable clock_watts 0.0
  variable other_watts 0.0
  variable other_scale 1.0
}

# DC current limits of the rail layer and its cut layer, from the technology
# LEF, in mA/um and mA a cut
proc rail_current::read_limits { lef } {
  variable layer
  variable cut
  variable limit
  variable cut_limit
  variable share
  set handle [open $lef r]
  set current ""
  set found {}
  while { [gets $handle line] >= 0 } {
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if { [lindex $words 0] eq "LAYER" && [llength $words] == 2 } {
      set current [lindex $words 1]
    } elseif { [lindex $words 0] eq "DCCURRENTDENSITY" } {
      if { [lindex $words 1] ne "AVERAGE" || [llength $words] != 4 || [lindex $words 3] ne ";" } {
        close $handle
        utl::error FLW 230 "$lef: layer $current: unsupported DCCURRENTDENSITY form: $line"
      }
      dict set found $current [lindex $words 2]
    }
  }
  close $handle
  foreach name [list $layer $cut] {
    if { ![dict exists $found $name] } {
      utl::error FLW 231 "$lef gives no DC current limit for $name."
    }
  }
  set limit [expr { $share * [dict get $found $layer] }]
  set cut_limit [expr { $share * [dict get $found $cut] }]
}

# Intervals {low high value} that touch (within 2 database units) joined
# into one, which keeps the first value (keep) or adds them up (sum)
proc rail_current::join_touching { list how } {
  set list [lsort -integer -index 0 $list]
  set out [list [lindex $list 0]]
  foreach item [lrange $list 1 end] {
    lassign [lindex $out end] low high value
    if { [lindex $item 0] <= $high + 2 } {
      if { $how eq "sum" } {
        set value [expr { $value + [lindex $item 2] }]
      }
      lset out end [list $low [expr { max($high, [lindex $item 1]) }] $value]
    } else {
      lappend out $item
    }
  }
  return $out
}

# Rails, feeds, rows and the current of every standard cell
proc rail_current::query { block_in } {
  variable block
  variable dbu
  variable nets
  variable layer
  variable cut
  variable rails
  variable feeds
  variable row_orient
  variable row_height
  variable cell_amps
  variable scale
  variable volts
  set block $block_in
  set dbu [$block getDbUnitsPerMicron]
  set rails [dict create]
  set feeds [dict create]

  foreach name $nets {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 232 "Supply net $name not found."
    }
    set pieces [dict create]
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [$box getTechVia]
          if { $via == "NULL" } {
            set via [$box getBlockVia]
          }
          set cuts 0
          set cut_name ""
          foreach shape [$via getBoxes] {
            set shape_layer [$shape getTechLayer]
            if { [$shape_layer getType] eq "CUT" } {
              incr cuts
              set cut_name [$shape_layer getName]
            }
          }
          if { $cut_name eq $cut } {
            lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts]
          }
          continue
        }
        if { [[$box getTechLayer] getName] ne $layer || [$box getWireShapeType] ne "FOLLOWPIN" } {
          continue
        }
        set centre [expr { ([$box yMin] + [$box yMax]) / 2 }]
        dict lappend pieces $centre [list [$box xMin] [$box xMax] [expr { [$box yMax] - [$box yMin] }]]
      }
    }
    if { [dict size $pieces] == 0 } {
      utl::error FLW 233 "Net $name has no $layer followpin rails."
    }
    # Pieces that touch are joined
    set joined [dict create]
    dict for {centre spans} $pieces {
      dict set joined $centre [join_touching $spans keep]
    }
    dict set rails $name $joined
    # Feeds on each rail, stacks that touch joined
    set centres [lsort -integer [dict keys $joined]]
    set on_rail [dict create]
    foreach via $vias {
      lassign $via x0 y0 x1 y1 cuts
      set k [lsearch -sorted -integer -bisect $centres $y1]
      if { $k < 0 || [lindex $centres $k] < $y0 } {
        continue
      }
      dict lappend on_rail [lindex $centres $k] [list $x0 $x1 $cuts]
    }
    set stacks [dict create]
    dict for {centre list} $on_rail {
      dict set stacks $centre [join_touching $list sum]
    }
    dict set feeds $name $stacks
  }

  set row_orient [dict create]
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_orient [$box yMin] [$row getOrient]
    set row_height [expr { [$box yMax] - [$box yMin] }]
  }

  # Current of every standard cell with a Liberty power, the cells that
  # drive a clock net apart
  variable clock_watts
  variable other_watts
  variable other_scale
  set cell_amps [dict create]
  set clock_cells [dict create]
  set other_cells [dict create]
  set clock_watts 0.0
  set other_watts 0.0
  set scene [sta::cmd_scene]
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    if { [$db_inst getMaster] == "NULL" || ![string match CORE* [[$db_inst getMaster] getType]] } {
      continue
    }
    set watts [lindex [sta::instance_power $inst $scene] 3]
    if { $watts <= 0 } {
      continue
    }
    set clock 0
    foreach iterm [$db_inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set clock 1
      }
    }
    if { $clock } {
      dict set clock_cells [$db_inst getName] $watts
      set clock_watts [expr { $clock_watts + $watts }]
    } else {
      dict set other_cells [$db_inst getName] $watts
      set other_watts [expr { $other_watts + $watts }]
    }
  }
  if { $other_watts <= 0 } {
    utl::error FLW 238 "No standard cell outside the clock tree has a Liberty power."
  }
  set other_scale [expr { max(0.0, 1e-3 * $::env(RAIL_CURRENT_PEAK_MW) - $clock_watts) / $other_watts }]
  utl::info FLW 239 [format "Rail current: %.2f mW in %d clock cells, %.2f mW in %d other cells scaled by %.4f to %.2f mW." \
    [expr { 1e3 * $clock_watts }] [dict size $clock_cells] [expr { 1e3 * $other_watts }] [dict size $other_cells] \
    $other_scale [expr { 1e3 * $other_watts * $other_scale }]]
  dict for {name watts} $clock_cells {
    dict set cell_amps $name [expr { $scale * $watts / $volts }]
  }
  dict for {name watts} $other_cells {
    dict set cell_amps $name [expr { $scale * $watts * $other_scale / $volts }]
  }
  locate_cells
}

# Each powered cell on the rail of each net at its row's edges
proc rail_current::locate_cells {} {
  variable block
  variable nets
  variable rails
  variable loads
  variable cell_amps
  set loads [dict create]
  set missing 0
  dict for {name amps} $cell_amps {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    foreach net $nets {
      set y NULL
      foreach edge [list [$box yMin] [$box yMax]] {
        if { [dict exists $rails $net $edge] } {
          set y $edge
        }
      }
      if { $y eq "NULL" } {
        incr missing
        continue
      }
      dict lappend loads "$net $y" [list $x $amps $name]
    }
  }
  if { $missing > 0 } {
    utl::warn FLW 234 "$missing cell supply pins on no rail edge of their row."
  }
}

# Stretches of one rail: start, end, the current at the west and east ends,
# the density in mA/um and the rail's piece width; and the feeds' currents
proc rail_current::rail_stretches { net y {extra {}} {without ""} } {
  variable rails
  variable feeds
  variable loads
  variable dbu
  set cells {}
  if { [dict exists $loads "$net $y"] } {
    set cells [dict get $loads "$net $y"]
  }
  if { $without ne "" } {
    set cells [lsearch -all -inline -not -index 2 -exact $cells $without]
  }
  set cells [concat $cells $extra]
  set stacks {}
  if { [dict exists $feeds $net $y] } {
    set stacks [dict get $feeds $net $y]
  }
  set result {}
  foreach piece [dict get $rails $net $y] {
    lassign $piece left right width_dbu
    set width [expr { double($width_dbu) / $dbu }]
    set inside {}
    foreach stack $stacks {
      if { [lindex $stack 1] >= $left && [lindex $stack 0] <= $right } {
        lappend inside $stack
      }
    }
    set here {}
    foreach cell $cells {
      if { [lindex $cell 0] >= $left - 2 && [lindex $cell 0] <= $right + 2 } {
        lappend here $cell
      }
    }
    if { [llength $inside] == 0 } {
      if { [llength $here] > 0 } {
        set sum 0.0
        foreach cell $here {
          set sum [expr { $sum + [lindex $cell 1] }]
        }
        lappend result [list $left $right 0.0 $sum [expr { 1000.0 * $sum / $width }] $width unfed]
      }
      continue
    }
    set edges [list [list $left [lindex $inside 0 0] none 0]]
    for { set n 0 } { $n < [llength $inside] - 1 } { incr n } {
      lappend edges [list [lindex $inside $n 1] [lindex $inside [expr { $n + 1 }] 0] $n [expr { $n + 1 }]]
    }
    lappend edges [list [lindex $inside end 1] $right [expr { [llength $inside] - 1 }] none]
    set fed [lrepeat [llength $inside] 0.0]
    foreach cell $here {
      lassign $cell x amps
      for { set n 0 } { $n < [llength $inside] } { incr n } {
        if { $x >= [lindex $inside $n 0] && $x <= [lindex $inside $n 1] } {
          lset fed $n [expr { [lindex $fed $n] + $amps }]
        }
      }
    }
    foreach stretch $edges {
      lassign $stretch start end west east
      if { $end <= $start } {
        continue
      }
      set to_west 0.0
      set to_east 0.0
      foreach cell $here {
        lassign $cell x amps
        if { $x <= $start || $x >= $end } {
          continue
        }
        if { $west eq "none" } {
          set to_east [expr { $to_east + $amps }]
        } elseif { $east eq "none" } {
          set to_west [expr { $to_west + $amps }]
        } else {
          set share [expr { double($end - $x) / ($end - $start) }]
          set to_west [expr { $to_west + $amps * $share }]
          set to_east [expr { $to_east + $amps * (1.0 - $share) }]
        }
      }
      if { $west ne "none" } {
        lset fed $west [expr { [lindex $fed $west] + $to_west }]
      }
      if { $east ne "none" } {
        lset fed $east [expr { [lindex $fed $east] + $to_east }]
      }
      lappend result [list $start $end $to_west $to_east \
        [expr { 1000.0 * max($to_west, $to_east) / $width }] $width stretch]
    }
    for { set n 0 } { $n < [llength $inside] } { incr n } {
      lassign [lindex $inside $n] low high cuts
      lappend result [list $low $high [lindex $fed $n] 0.0 [expr { 1000.0 * [lindex $fed $n] / $cuts }] $cuts feed]
    }
  }
  return $result
}

# Fraction of its bar of one stretch or feed
proc rail_current::fraction { item } {
  variable limit
  variable cut_limit
  if { [lindex $item 6] eq "feed" } {
    return [expr { [lindex $item 4] / $cut_limit }]
  }
  return [expr { [lindex $item 4] / $limit }]
}

# Worst fraction of the stretch of a rail that holds x, with a cell added
# or taken away
proc rail_current::at { net y x {extra {}} {without ""} } {
  set worst 0.0
  foreach item [rail_stretches $net $y $extra $without] {
    if { [lindex $item 0] - 2 <= $x && $x <= [lindex $item 1] + 2 } {
      set worst [expr { max($worst, [fraction $item]) }]
    }
  }
  return $worst
}

# Every stretch and feed over a fraction of its bar: net, y, item
proc rail_current::over { target } {
  variable rails
  variable nets
  set found {}
  foreach net $nets {
    foreach y [dict keys [dict get $rails $net]] {
      foreach item [rail_stretches $net $y] {
        if { [fraction $item] > $target } {
          lappend found [list [fraction $item] $net $y $item]
        }
      }
    }
  }
  return [lsort -real -decreasing -index 0 $found]
}

# The cells of a stretch, the largest share of its worse end first
proc rail_current::shares { net y item } {
  variable loads
  lassign $item start end to_west to_east
  set list {}
  if { ![dict exists $loads "$net $y"] } {
    return {}
  }
  foreach cell [dict get $loads "$net $y"] {
    lassign $cell x amps name
    if { $x < $start || $x > $end } {
      continue
    }
    if { [lindex $item 6] eq "stretch" && $to_west >= $to_east } {
      set part [expr { $amps * ($end - $x) / double(max($end - $start, 1)) }]
    } elseif { [lindex $item 6] eq "stretch" } {
      set part [expr { $amps * ($x - $start) / double(max($end - $start, 1)) }]
    } else {
      set part $amps
    }
    lappend list [list $part $name]
  }
  return [lsort -real -decreasing -index 0 $list]
}

# Free sites of each row: the rows' pieces and, per row, the placed cells,
# macros and blockages that take sites, as x intervals sorted by x
proc rail_current::build_rows {} {
  variable block
  variable row_pieces
  variable taken
  variable row_height
  set row_pieces [dict create]
  set taken [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if { $halo != "NULL" } {
      set x0 [expr { $x0 - [$halo xMin] }]
      set y0 [expr { $y0 - [$halo yMin] }]
      set x1 [expr { $x1 + [$halo xMax] }]
      set y1 [expr { $y1 + [$halo yMax] }]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows [lsort -integer [dict keys $row_pieces]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set k [lsearch -sorted -integer -bisect $rows [expr { $y0 - $row_height + 1 }]]
    for { incr k } { $k < [llength $rows] && [lindex $rows $k] < $y1 } { incr k } {
      set y [lindex $rows $k]
      if { $y + $row_height > $y0 } {
        dict lappend taken $y [list $x0 $x1]
      }
    }
  }
  dict for {y list} $taken {
    dict set taken $y [lsort -integer -index 0 $list]
  }
}

# Whether the sites from x to x + width of row y are free
proc rail_current::free { y x width } {
  variable row_pieces
  variable taken
  set inside 0
  foreach piece [dict get $row_pieces $y] {
    lassign $piece low high
    if { $x >= $low && $x + $width <= $high } {
      set inside 1
    }
  }
  if { !$inside } {
    return 0
  }
  if { ![dict exists $taken $y] } {
    return 1
  }
  set list [dict get $taken $y]
  set k [lsearch -sorted -integer -index 0 -bisect $list [expr { $x + $width - 1 }]]
  if { $k < 0 } {
    return 1
  }
  # Legal cells do not overlap, so the interval that starts last before the
  # end is the only one that can reach past the start, but a macro's halo
  # can overlap a cell, so a few before it are looked at too
  for { set n $k } { $n >= 0 && $n >= $k - 3 } { incr n -1 } {
    if { [lindex $list $n 1] > $x } {
      return 0
    }
  }
  return 1
}

# Takes an interval out of a row or puts one in
proc rail_current::take { y x0 x1 add } {
  variable taken
  set list {}
  if { [dict exists $taken $y] } {
    set list [dict get $taken $y]
  }
  if { $add } {
    set list [lsort -integer -index 0 [linsert $list 0 [list $x0 $x1]]]
  } else {
    set k [lsearch -exact $list [list $x0 $x1]]
    if { $k >= 0 } {
      set list [lreplace $list $k $k]
    }
  }
  dict set taken $y $list
}

# Moves one cell to free sites in a row among four up and four down, within
# RAIL_CURRENT_REACH_UM of its x, whose rails take it with the lowest worst
# fraction below the target. Returns 1 if it moved.
proc rail_current::move_cell { name target } {
  variable block
  variable dbu
  variable nets
  variable rails
  variable loads
  variable row_orient
  variable row_height
  variable row_pieces
  variable cell_amps
  variable moved
  set inst [$block findInst $name]
  if { $inst == "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    return 0
  }
  set box [$inst getBBox]
  set width [expr { [$box xMax] - [$box xMin] }]
  set amps [dict get $cell_amps $name]
  set reach [expr { round($::env(RAIL_CURRENT_REACH_UM) * $dbu) }]
  set best ""
  set best_worst $target
  foreach rows {1 -1 2 -2 3 -3 4 -4} {
    set y0 [expr { [$box yMin] + $rows * $row_height }]
    set y1 [expr { $y0 + $row_height }]
    if { ![dict exists $row_orient $y0] } {
      continue
    }
    set to {}
    foreach net $nets {
      foreach edge [list $y0 $y1] {
        if { [dict exists $rails $net $edge] } {
          dict set to $net $edge
        }
      }
    }
    if { [dict size $to] != [llength $nets] } {
      continue
    }
    # The nearest free places on either side, on the row's site grid
    lassign [lindex [dict get $row_pieces $y0] 0] low high site origin
    set start [expr { $origin + round(double([$box xMin] - $origin) / $site) * $site }]
    foreach direction {-1 1} {
      for { set step 0 } { $step * $site <= $reach } { incr step } {
        set x [expr { $start + $direction * $step * $site }]
        if { ![free $y0 $x $width] } {
          continue
        }
        set centre [expr { $x + $width / 2 }]
        set worst 0.0
        foreach net $nets {
          set worst [expr { max($worst, [at $net [dict get $to $net] $centre [list [list $centre $amps $name]] $name]) }]
        }
        if { $worst < $best_worst } {
          set best_worst $worst
          set best [list $x $y0 $to]
        }
        break
      }
    }
  }
  if { $best eq "" } {
    return 0
  }
  lassign $best x y to
  set centre [expr { $x + $width / 2 }]
  # The loads and the sites follow the cell at once, so that the next choice
  # sees it
  foreach net $nets {
    foreach key [dict keys $loads "$net *"] {
      set list [dict get $loads $key]
      set k [lsearch -exact -index 2 $list $name]
      if { $k >= 0 } {
        dict set loads $key [lreplace $list $k $k]
      }
    }
    dict lappend loads "$net [dict get $to $net]" [list $centre $amps $name]
  }
  take [$box yMin] [$box xMin] [$box xMax] 0
  take $y $x [expr { $x + $width }] 1
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  incr moved
  return 1
}

# Mends every stretch and feed over the target, legalising after each
# round. Returns what is still over the target.
proc rail_current::mend { target rounds } {
  variable moved
  for { set round 1 } { $round <= $rounds } { incr round } {
    set over [over $target]
    if { [llength $over] == 0 } {
      break
    }
    set moved_before $moved
    set tried [dict create]
    build_rows
    foreach entry $over {
      lassign $entry worst net y item
      foreach candidate [shares $net $y $item] {
        if { [at $net $y [expr { ([lindex $item 0] + [lindex $item 1]) / 2 }]] <= $target } {
          break
        }
        set name [lindex $candidate 1]
        if { [dict exists $tried $name] } {
          continue
        }
        dict set tried $name 1
        move_cell $name $target
      }
    }
    utl::info FLW 235 [format "Rail current, round %d: %d stretches or feeds over %.0f%% of their bar, %d cells moved." \
      $round [llength $over] [expr { 100 * $target }] [expr { $moved - $moved_before }]]
    if { $moved == $moved_before } {
      break
    }
    detailed_placement
    check_placement
    locate_cells
  }
  return [over $target]
}

# Worst stretch and feed of each net, as lines of text
proc rail_current::report {} {
  variable nets
  variable rails
  variable dbu
  variable limit
  variable cut_limit
  set lines {}
  foreach net $nets {
    set worst_rail {0.0}
    set worst_feed {0.0}
    foreach y [dict keys [dict get $rails $net]] {
      foreach item [rail_stretches $net $y] {
        set value [fraction $item]
        if { [lindex $item 6] eq "feed" } {
          if { $value > [lindex $worst_feed 0] } {
            set worst_feed [list $value $y $item]
          }
        } elseif { $value > [lindex $worst_rail 0] } {
          set worst_rail [list $value $y $item]
        }
      }
    }
    foreach {kind worst unit bar} [list rail $worst_rail mA/um $limit feed $worst_feed mA/cut $cut_limit] {
      if { [llength $worst] < 3 } {
        lappend lines "$net $kind: none"
        continue
      }
      lassign $worst value y item
      lappend lines [format "%s %s %.3f %s, %.1f%% of the bar of %.3f, at y %.3f x %.3f to %.3f (%s)" \
        $net $kind [lindex $item 4] $unit [expr { 100 * $value }] $bar [expr { double($y) / $dbu }] \
        [expr { double([lindex $item 0]) / $dbu }] [expr { double([lindex $item 1]) / $dbu }] [lindex $item 6]]
    }
  }
  return $lines
}
