# Clock-pin slew of the built tree
#
# Sign-off holds the slew at every register and macro clock pin to 150 ps at
# the typical corner. The tree builder can hang a register on an inner
# buffer far from it, at the end of a long net. Two mends use these
# procedures: the step after the tree (clock_slew_mend), on placement
# parasitics, and the ECO's (clock_slew_plan and clock_slew_apply), on the
# routed chip's extraction. A pin moves to a nearby buffer of its own tree
# (the same net above the buffers, so the same clock, edge and gating); a
# pin that none takes gets its driver a size up, or a buffer of its own.
# Procedures are global, since the flow's hooks are sourced inside a
# procedure.

# Input pins of the clock tree: every register and macro clock pin, and the
# inputs that carry a clock on the way up from them to the ports
proc ::clock_slew_tree_pins { } {
  set pins [dict create]
  set nets [dict create]
  set queue {}
  foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */A_CLK]] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    dict set pins [get_full_name $pin] sink
    lappend queue [$iterm getNet]
  }
  while { [llength $queue] > 0 } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if { [dict exists $nets [$net getName]] } {
      continue
    }
    dict set nets [$net getName] 1
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] isPad] || [[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if { $pin eq "" || [llength [get_property $pin clocks]] == 0 } {
        continue
      }
      if { ![dict exists $pins $name] } {
        dict set pins $name tree
      }
      lappend queue [$iterm getNet]
    }
  }
  return $pins
}

# Worst slew of a pin over the corners loaded, in ns
proc ::clock_slew_of { name } {
  return [get_property [get_pins $name] slew_max]
}

# Output pin that drives a net, or NULL
proc ::clock_slew_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Net above the buffers that drive a net
proc ::clock_slew_root { net } {
  for { set level 0 } { $level < 64 && $net != "NULL" } { incr level } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Buffers whose output net lies below the net root (clock_slew_root)
proc ::clock_slew_members { root } {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if { $output != "NULL" && [clock_slew_root $output] == $root } {
      lappend members $inst
    }
  }
  return $members
}

# Pins over the bar, worst first, as {name slew kind}
proc ::clock_slew_over { pins bar_ns } {
  set over {}
  dict for {name kind} $pins {
    set slew [clock_slew_of $name]
    if { $slew ne "" && $slew > $bar_ns } {
      lappend over [list $name $slew $kind]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

# Mend every register and macro clock pin over bar_ns, or farther than
# far_um from the cell that drives it; reach_um bounds the distance to
# another buffer of the tree. Returns {moved resized buffered left}.
proc ::clock_slew_mend { bar_ns far_um reach_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [clock_slew_tree_pins]
  set over [clock_slew_over $pins $bar_ns]
  set tree_over 0
  set names {}
  foreach item $over {
    if { [lindex $item 2] eq "sink" } {
      lappend names [lindex $item 0]
    } else {
      incr tree_over
    }
  }

  # Registers far from their driver, such as one on an inner tree net. An
  # SRAM's clock pin ends a branch of its own and is left out.
  dict for {name kind} $pins {
    if { $kind ne "sink" || $name in $names } {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set driver [clock_slew_driver [$iterm getNet]]
    if { $driver == "NULL" || [[[$driver getInst] getMaster] isPad] || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lassign [[$driver getInst] getLocation] dx dy
    if { abs($x - $dx) + abs($y - $dy) > $far_um * $dbu } {
      lappend names $name
    }
  }
  utl::info FLW 200 [format "%d clock tree pins: %d register or macro pins to mend, %d inner pins over %.0f ps." \
    [dict size $pins] [llength $names] $tree_over [expr { 1000 * $bar_ns }]]

  set moved 0
  set resized 0
  set buffered 0
  set roots [dict create]
  foreach name $names {
    set slew [clock_slew_of $name]
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set root [clock_slew_root $net]
    lassign [[$iterm getInst] getLocation] x y

    # Buffers of the same tree, found once for each root
    if { ![dict exists $roots [$root getName]] } {
      dict set roots [$root getName] [clock_slew_members $root]
    }
    set best NULL
    set best_distance 0
    foreach inst [dict get $roots [$root getName]] {
      set output [[$inst findITerm X] getNet]
      if { $output == $net || [llength [fanout_loads $output]] >= $::fanout_limit } {
        continue
      }
      set output_slew [get_property [get_pins [$inst getName]/X] slew_max]
      if { $output_slew eq "" || $output_slew > 0.5 * $bar_ns } {
        continue
      }
      lassign [$inst getLocation] bx by
      set distance [expr { abs($bx - $x) + abs($by - $y) }]
      if { $distance <= $reach_um * $dbu && ($best == "NULL" || $distance < $best_distance) } {
        set best $inst
        set best_distance $distance
      }
    }
    if { $best != "NULL" } {
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
      incr moved
      utl::info FLW 201 [format "%s: %.0f ps, moved to %s %.0f um away." $name [expr { 1000 * $slew }] \
        [$best getName] [expr { $best_distance / double($dbu) }]]
      continue
    }

    # A far pin within the bar stays where it is
    if { $slew <= $bar_ns } {
      continue
    }

    # An inverter or buffer of the tree drives it: the next size up
    set driver [[clock_slew_driver $net] getInst]
    set master_name [[$driver getMaster] getName]
    if { [regexp {^(sg13g2_(?:inv|buf))_(\d+)$} $master_name -> family size] && $size < 16 } {
      set bigger [[ord::get_db] findMaster ${family}_[expr { 2 * $size }]]
      if { $bigger != "NULL" } {
        $driver swapMaster $bigger
        incr resized
        utl::info FLW 205 [format "%s: %.0f ps, its driver %s from %s to %s." $name [expr { 1000 * $slew }] \
          [$driver getName] $master_name [$bigger getName]]
        continue
      }
    }
    set label [string map {/ _ . _ [ _ ] _ $ _} $name]
    insert_buffer -load_pins [get_pins $name] -buffer_cell sg13g2_buf_8 \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name clkbuf_slew_$label -net_name clkbuf_slew_${label}_net
    incr buffered
    utl::info FLW 202 [format "%s: %.0f ps, no buffer of its tree within %d um, buffered." $name \
      [expr { 1000 * $slew }] $reach_um]
  }
  estimate_parasitics -placement
  clock_update

  set left 0
  foreach item [clock_slew_over [clock_slew_tree_pins] $bar_ns] {
    lassign $item name slew kind
    if { $kind eq "sink" } {
      utl::warn FLW 203 [format "%s still at %.0f ps of clock slew." $name [expr { 1000 * $slew }]]
      incr left
    }
  }
  return [list $moved $resized $buffered $left]
}

# Mends for the routed chip
# The placement estimate puts a long clock net's slew well under its
# extraction, so the step after the tree can leave pins over sign-off's bar.
# On the routed database the bar is read where sign-off reads it, at the
# typical corner on the extraction. clock_slew_plan names a mend for each
# register or macro clock pin over bar_ns and returns them as a list of
#   move   INST PIN TARGET   the pin to the net of buffer TARGET
#   resize INST MASTER       a driver of the tree one size up
#   buffer NET X Y {INST PIN ...}   the pins onto an sg13g2_buf_8 at X Y
# (database names, coordinates in database units), so that a session with
# other corners loaded can make them. A pin moves to a buffer of its own tree
# within reach_um that has fanout room, an output slew within half the bar,
# and an arrival within window_ns of the pin's own, so that the register's
# clock time changes little. Pins that none takes are mended by their
# driver a size up where they stand within near_um of it, and otherwise by
# one buffer at their centre for each net.
proc ::clock_slew_plan { bar_ns reach_um window_ns near_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [clock_slew_tree_pins]
  set over {}
  foreach item [clock_slew_over $pins $bar_ns] {
    if { [lindex $item 2] eq "sink" } {
      lappend over $item
    }
  }
  utl::info FLW 210 [format "%d clock tree pins, %d register or macro pins over %.0f ps." \
    [dict size $pins] [llength $over] [expr { 1000 * $bar_ns }]]

  set actions {}
  set roots [dict create]
  set added [dict create]
  set resized [dict create]
  set groups [dict create]
  foreach item $over {
    lassign $item name slew
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set driver [clock_slew_driver $net]
    if { $driver == "NULL" } {
      utl::warn FLW 211 "$name has no driver on its clock net and is left over the bar."
      continue
    }
    lassign [$inst getLocation] x y
    set arrival [clock_arrival $pin rise]

    # A buffer of the same tree near the register, SRAMs left out
    set best NULL
    set best_distance 0
    if { ![[$inst getMaster] isBlock] } {
      set root [clock_slew_root $net]
      if { ![dict exists $roots [$root getName]] } {
        dict set roots [$root getName] [clock_slew_members $root]
      }
      foreach candidate [dict get $roots [$root getName]] {
        set output [[$candidate findITerm X] getNet]
        set extra [expr { [dict exists $added [$candidate getName]] ? [dict get $added [$candidate getName]] : 0 }]
        if { $output == $net || [llength [fanout_loads $output]] + $extra >= $::fanout_limit } {
          continue
        }
        set output_pin [get_pins [$candidate getName]/X]
        set output_slew [get_property $output_pin slew_max]
        set output_arrival [clock_arrival $output_pin rise]
        if { $output_slew eq "" || $output_slew > 0.5 * $bar_ns || $output_arrival eq ""
             || $arrival eq "" || abs($output_arrival - $arrival) > $window_ns } {
          continue
        }
        lassign [$candidate getLocation] bx by
        set distance [expr { abs($bx - $x) + abs($by - $y) }]
        if { $distance <= $reach_um * $dbu && ($best == "NULL" || $distance < $best_distance) } {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    if { $best != "NULL" } {
      dict incr added [$best getName]
      lappend actions [list move [$inst getName] [[$iterm getMTerm] getName] [$best getName]]
      utl::info FLW 212 [format "%s: %.0f ps, to %s %.0f um away." $name [expr { 1000 * $slew }] \
        [$best getName] [expr { $best_distance / double($dbu) }]]
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    dict lappend groups [$net getName] [list $iterm $distance $slew]
  }

  dict for {net_name members} $groups {
    set net [$block findNet $net_name]
    set driver [[clock_slew_driver $net] getInst]
    set master_name [[$driver getMaster] getName]
    set far 0
    foreach member $members {
      if { [lindex $member 1] > $near_um * $dbu } {
        set far 1
      }
    }
    if { !$far && [regexp {^(sg13g2_(?:inv|buf))_(\d+)$} $master_name -> family size] && $size < 16
         && ![dict exists $resized [$driver getName]] } {
      set bigger ${family}_[expr { 2 * $size }]
      if { [[ord::get_db] findMaster $bigger] != "NULL" } {
        dict set resized [$driver getName] 1
        lappend actions [list resize [$driver getName] $bigger]
        utl::info FLW 213 [format "%s: %d pins over the bar within %d um, from %s to %s." \
          [$driver getName] [llength $members] $near_um $master_name $bigger]
        continue
      }
    }
    # One buffer for the net's pins over the bar, at their centre
    set sum_x 0
    set sum_y 0
    set loads {}
    foreach member $members {
      set iterm [lindex $member 0]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
    set count [llength $members]
    lappend actions [list buffer $net_name [expr { $sum_x / $count }] [expr { $sum_y / $count }] $loads]
    utl::info FLW 214 [format "%s (%s): %d pins over the bar, buffered at their centre." \
      $net_name $master_name $count]
  }
  return $actions
}

# Make the mends of clock_slew_plan. A moved pin's two nets lose their wires
# here; resized and new cells are left for the caller's legalisation, which
# finds their nets. Returns {moved resized buffered}.
proc ::clock_slew_apply { actions } {
  set block [ord::get_db_block]
  set moved 0
  set resized 0
  set buffered 0
  foreach action $actions {
    switch [lindex $action 0] {
      move {
        lassign $action - inst_name pin_name target_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set old [$iterm getNet]
        set new [[[$block findInst $target_name] findITerm X] getNet]
        $iterm disconnect
        $iterm connect $new
        foreach net [list $old $new] {
          if { [$net getWire] ne "NULL" } {
            odb::dbWire_destroy [$net getWire]
          }
        }
        incr moved
      }
      resize {
        lassign $action - inst_name master_name
        [$block findInst $inst_name] swapMaster [[ord::get_db] findMaster $master_name]
        incr resized
      }
      buffer {
        lassign $action - net_name x y loads
        set net [$block findNet $net_name]
        set index [incr buffered]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_slew_eco_$index]
        set buffer_net [odb::dbNet_create $block clkbuf_slew_eco_${index}_net]
        $buffer_net setSigType CLOCK
        foreach {inst_name pin_name} $loads {
          set iterm [[$block findInst $inst_name] findITerm $pin_name]
          $iterm disconnect
          $iterm connect $buffer_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      default {
        utl::error FLW 215 "Unknown clock-slew mend: $action"
      }
    }
  }
  if { $buffered + $resized > 0 } {
    global_connect
  }
  return [list $moved $resized $buffered]
}

# Register and macro clock pins over bar_ns and the worst of them, as
# {count worst_ns worst_pin}
proc ::clock_slew_sinks_over { bar_ns } {
  set count 0
  set worst 0.0
  set worst_pin ""
  dict for {name kind} [clock_slew_tree_pins] {
    if { $kind ne "sink" } {
      continue
    }
    set slew [clock_slew_of $name]
    if { $slew eq "" } {
      continue
    }
    if { $slew > $bar_ns } {
      incr count
    }
    if { $slew > $worst } {
      set worst $slew
      set worst_pin $name
    }
  }
  return [list $count $worst $worst_pin]
}
