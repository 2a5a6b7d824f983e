# Supply ports on every supply pad
# The pad ring gives each supply port a pin on one of its bond pads only. The
# other bond pads of the same supply get a pin too, so that the drop analysis
# feeds the grid at every pad, as the board does.
set block [ord::get_db_block]
set pad_layer [[ord::get_db_tech] findLayer TopMetal2]
set added 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  set pinned {}
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    lappend pinned "[$box xMin] [$box yMin]"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] ne "bondpad_70x70" } {
      continue
    }
    set box [$inst getBBox]
    if { "[$box xMin] [$box yMin]" in $pinned } {
      continue
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $pad_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
    incr added
  }
}
utl::info FLW 97 "Added $added supply pins on bond pads."

# Stubs from the core supply pads to the core ring
# Every core supply pad gets a stub from its core-side pin straight to the
# ring of its net. The pin layer is TopMetal2 on the Vdd pad and TopMetal1 on
# the Vss pad, whose TopMetal1 bus lies nearer the core than the Vdd pad's.
# Where the other net's ring on that side uses the stub's layer, the stub
# changes to the other top metal in the gap between pad and ring. A stub is
# narrowed to keep 3 um from every shape of another net on its layers, more
# than the kit's spacing of 1.64 um (TopMetal1) and 2.0 um (TopMetal2).
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set clearance [expr {3 * $dbu}]
set core [$block getCoreArea]

# Ring pieces of each net
foreach net_name {VDD VSS} {
  set rings($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getWireShapeType] eq "RING"} {
        lappend rings($net_name) $shape
      }
    }
  }
  if {[llength $rings($net_name)] != 4} {
    utl::error FLW 98 "$net_name has [llength $rings($net_name)] ring pieces, not 4."
  }
}

# Boxes in the stub's own frame
# A stub runs along "s" from the pad toward the core, and "c" lies across it.
# On the north and east sides s is negated, so that s grows toward the core
# on every side.
proc to_frame {side x0 y0 x1 y1} {
  switch $side {
    south { return [list $x0 $y0 $x1 $y1] }
    north { return [list $x0 [expr {-$y1}] $x1 [expr {-$y0}]] }
    west { return [list $y0 $x0 $y1 $x1] }
    east { return [list $y0 [expr {-$x1}] $y1 [expr {-$x0}]] }
  }
}

proc from_frame {side c0 s0 c1 s1} {
  switch $side {
    south { return [list $c0 $s0 $c1 $s1] }
    north { return [list $c0 [expr {-$s1}] $c1 [expr {-$s0}]] }
    west { return [list $s0 $c0 $s1 $c1] }
    east { return [list [expr {-$s1}] $c0 [expr {-$s0}] $c1] }
  }
}

proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# Ring piece of a net along one side
proc ring_piece {pieces side} {
  set best {}
  foreach shape $pieces {
    set box [to_frame $side {*}[box_of $shape]]
    lassign $box c0 s0 c1 s1
    if {$c1 - $c0 < $s1 - $s0} {
      continue
    }
    if {$best eq {} || $s0 < [lindex $best 1 1]} {
      set best [list $shape $box]
    }
  }
  return $best
}

# Cut array between the top metals over a box
proc stub_via {swire box {pitch_um 1.96}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set top1 [$tech findLayer TopMetal1]
  set top2 [$tech findLayer TopMetal2]
  lassign $box x0 y0 x1 y1
  set cut [expr {round(0.9 * $dbu)}]
  set pitch [expr {round($pitch_um * $dbu)}]
  set enclosure [expr {round(0.6 * $dbu)}]
  set columns [expr {($x1 - $x0 - 2 * $enclosure - $cut) / $pitch + 1}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure - $cut) / $pitch + 1}]
  if {$columns < 1 || $rows < 1} {
    utl::error FLW 99 "No room for a TopVia2 cut in $box."
  }
  set width [expr {($columns - 1) * $pitch + $cut + 2 * $enclosure}]
  set height [expr {($rows - 1) * $pitch + $cut + 2 * $enclosure}]
  set name "pad_stub_via_${columns}x${rows}_$pitch"
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $block $name]
    odb::dbBox_create $via $top1 0 0 $width $height
    odb::dbBox_create $via $top2 0 0 $width $height
    set cut_layer [$tech findLayer TopVia2]
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set x [expr {$enclosure + $i * $pitch}]
        set y [expr {$enclosure + $j * $pitch}]
        odb::dbBox_create $via $cut_layer $x $y [expr {$x + $cut}] [expr {$y + $cut}]
      }
    }
  }
  # The via's origin is its lower left corner, so it is centred by hand.
  set grid [$tech getManufacturingGrid]
  set x [expr {($x0 + $x1 - $width) / 2 / $grid * $grid}]
  set y [expr {($y0 + $y1 - $height) / 2 / $grid * $grid}]
  odb::dbSBox_create $swire $via $x $y STRIPE
}

# Shapes of other nets on a layer, in the frame, overlapping a span of s
# Special wires are enough, because a stub stays within its own pad's width.
# With own set, the shapes are the net's own straps instead (its ring left
# out): a stub stripe that ends beside one is a separate polygon on the same
# layer and needs the kit's spacing too. Sign-off run 7 found two TopMetal1
# stripes of the Vss pads 1.52 um from a core strap of the Vss grid (TM1.b).
proc blockages {net_name layer side s0 s1 {own 0}} {
  set block [ord::get_db_block]
  set spans {}
  foreach net [$block getNets] {
    if {([$net getName] eq $net_name) != $own} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} {
          continue
        }
        if {$own && [$shape getWireShapeType] eq "RING"} {
          continue
        }
        lappend spans [to_frame $side {*}[box_of $shape]]
      }
    }
  }
  set result {}
  foreach box $spans {
    lassign $box c0 b0 c1 b1
    if {$b1 > $s0 && $b0 < $s1} {
      lappend result [list $c0 $c1]
    }
  }
  return $result
}

# Parts of an interval that keep clear of the blockages
proc clear_pieces {low high blocked clearance} {
  set pieces [list [list $low $high]]
  foreach span $blocked {
    lassign $span b0 b1
    set b0 [expr {$b0 - $clearance}]
    set b1 [expr {$b1 + $clearance}]
    set next {}
    foreach piece $pieces {
      lassign $piece p0 p1
      if {$b1 <= $p0 || $b0 >= $p1} {
        lappend next $piece
        continue
      }
      if {$b0 > $p0} {
        lappend next [list $p0 $b0]
      }
      if {$b1 < $p1} {
        lappend next [list $b1 $p1]
      }
    }
    set pieces $next
  }
  return $pieces
}

set stubs 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch $master {
    sg13g2_IOPadVdd { set net_name VDD; set other VSS; set pin_name vdd; set layer $top2 }
    sg13g2_IOPadVss { set net_name VSS; set other VDD; set pin_name vss; set layer $top1 }
    default { continue }
  }
  set net [$block findNet $net_name]

  # Side of the die
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMax]} {
    set side north
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
  } elseif {[$box xMax] <= [$core xMin]} {
    set side west
  } else {
    set side east
  }
  set pad_edge [lindex [to_frame $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 3]

  # Core-side pin shape on the stub's layer
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
    utl::error FLW 110 "[$inst getName] has no $pin_name pin on $net_name."
  }
  set pin {}
  set transform [$inst getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $layer} {
        continue
      }
      set low [odb::new_Point [$shape xMin] [$shape yMin]]
      set high [odb::new_Point [$shape xMax] [$shape yMax]]
      $transform apply $low
      $transform apply $high
      lassign [lsort -integer [list [$low getX] [$high getX]]] x0 x1
      lassign [lsort -integer [list [$low getY] [$high getY]]] y0 y1
      set framed [to_frame $side $x0 $y0 $x1 $y1]
      if {$pin eq {} || [lindex $framed 3] > [lindex $pin 3]} {
        set pin $framed
      }
    }
  }
  if {$pin eq {}} {
    utl::error FLW 111 "[$inst getName] has no $pin_name pin on [$layer getName]."
  }
  lassign $pin pin_c0 pin_s0 pin_c1 pin_s1

  # Own ring, and the other net's ring if the stub crosses it
  lassign [ring_piece $rings($net_name) $side] ring ring_box
  lassign [ring_piece $rings($other) $side] other_ring other_box
  set ring_layer [$ring getTechLayer]
  set ring_end [lindex $ring_box 3]
  set cross_layer [expr {$layer eq $top1 ? $top2 : $top1}]
  set change [expr {[lindex $other_box 1] < $ring_end && [$other_ring getTechLayer] eq $layer}]

  # Stub across the pin, clear of other nets and of the net's own straps on
  # both layers of its path, in every clear piece at least 10 um wide
  if {$change} {
    set drop_end [expr {[lindex $other_box 1] - $clearance}]
    set blocked {}
    foreach own {0 1} {
      lappend blocked {*}[blockages $net_name $layer $side $pin_s0 $drop_end $own] \
        {*}[blockages $net_name $cross_layer $side $pad_edge $ring_end $own]
    }
  } else {
    set blocked [concat [blockages $net_name $layer $side $pin_s0 $ring_end] \
      [blockages $net_name $layer $side $pin_s0 $ring_end 1]]
  }
  set pieces {}
  foreach piece [clear_pieces $pin_c0 $pin_c1 $blocked $clearance] {
    if {[lindex $piece 1] - [lindex $piece 0] >= 10 * $dbu} {
      lappend pieces $piece
    }
  }
  if {[llength $pieces] == 0} {
    utl::error FLW 112 "No room for a stub from [$inst getName] to the $net_name ring."
  }
  set swire [odb::dbSWire_create $net ROUTED]

  # The Vdd pad joins its TopMetal2 pin to its TopMetal1 bus with 32 x 7
  # TopVia2 cuts at 2.0 um pitch inside the cell. The stub repeats exactly
  # these cuts, because the drop analysis takes the pad cells off the net and
  # would otherwise leave the stub apart from the bus that it feeds from.
  if {$master eq "sg13g2_IOPadVdd"} {
    set low [odb::new_Point [expr {round(7.95 * $dbu)}] [expr {round(141.95 * $dbu)}]]
    set high [odb::new_Point [expr {round(72.05 * $dbu)}] [expr {round(156.05 * $dbu)}]]
    $transform apply $low
    $transform apply $high
    lassign [lsort -integer [list [$low getX] [$high getX]]] x0 x1
    lassign [lsort -integer [list [$low getY] [$high getY]]] y0 y1
    stub_via $swire [list $x0 $y0 $x1 $y1] 2.0
  }

  # Slits
  # The kit requires a slit in top metal wider than 30 um outside the pads
  # (Slt.c), which sign-off run 5 found on 14 stubs of about 65 um. A stub
  # is therefore drawn as stripes of at most 28 um with 3 um between them.
  set stripe_max [expr {28 * $dbu}]
  set slit [expr {3 * $dbu}]
  set all_stripes 0
  set widths {}
  foreach piece $pieces {
    lassign $piece c0 c1
    set stripes [expr {($c1 - $c0 + $slit + $stripe_max + $slit - 1) / ($stripe_max + $slit)}]
    set stripe [expr {(($c1 - $c0 - ($stripes - 1) * $slit) / $stripes) / 10 * 10}]
    incr all_stripes $stripes
    lappend widths [format %.2f [expr {double($stripe) / $dbu}]]
    for {set index 0} {$index < $stripes} {incr index} {
      set p0 [expr {$c0 + $index * ($stripe + $slit)}]
      set p1 [expr {$p0 + $stripe}]
      if {$change} {
        odb::dbSBox_create $swire $layer {*}[from_frame $side $p0 $pin_s0 $p1 $drop_end] STRIPE
        odb::dbSBox_create $swire $cross_layer {*}[from_frame $side $p0 $pad_edge $p1 $ring_end] STRIPE
        stub_via $swire [from_frame $side $p0 $pad_edge $p1 $drop_end]
        set last_layer $cross_layer
      } else {
        odb::dbSBox_create $swire $layer {*}[from_frame $side $p0 $pin_s0 $p1 $ring_end] STRIPE
        set last_layer $layer
      }
      # The ring already carries the TopVia2 cuts of the straps that cross it, so
      # the landing cuts are split around them to keep the kit's cut spacing.
      if {$last_layer ne $ring_layer} {
        set ring_start [lindex $ring_box 1]
        set cuts {}
        foreach other_swire [$net getSWires] {
          foreach shape [$other_swire getWires] {
            if {![$shape isVia] || $other_swire eq $swire} {
              continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getBlockVia]
            }
            if {[$via getBottomLayer] ne $top1} {
              continue
            }
            lassign [to_frame $side {*}[box_of $shape]] v0 w0 v1 w1
            if {$v1 > $p0 && $v0 < $p1 && $w1 > $ring_start && $w0 < $ring_end} {
              lappend cuts [list $v0 $v1]
            }
          }
        }
        set landed 0
        foreach cut_piece [clear_pieces $p0 $p1 $cuts [expr {2 * $dbu}]] {
          lassign $cut_piece v0 v1
          if {$v1 - $v0 >= 3 * $dbu} {
            stub_via $swire [from_frame $side $v0 $ring_start $v1 $ring_end]
            incr landed
          }
        }
        if {!$landed} {
          utl::error FLW 115 "The stub from [$inst getName] finds no room for cuts on the $net_name ring."
        }
      }
    }
  }
  set layers [$layer getName]
  if {$change} {
    append layers " and [$cross_layer getName]"
  }
  utl::info FLW 113 [format "%s: %d stripes of %s um on %s to the %s ring." [$inst getName] \
    $all_stripes [join [lsort -unique $widths] " and "] $layers $net_name]
  incr stubs
}
utl::info FLW 114 "Joined $stubs supply pads to the core ring."
