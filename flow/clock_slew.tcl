# Clock-pin slew of the built tree
#
# The tree builder can hang a register on an inner buffer far from it. On
# routing run 14 two packet-buffer registers hung on level-8 buffers about
# 800 um away and saw 282 and 210 ps of clock slew at the typical corner
# against sign-off's 150 ps. Every register and macro clock pin over the bar,
# or far from its driver, moves to the nearest buffer of its own tree (the
# same net above the buffers, so the same clock, edge and gating). A pin
# over the bar with no such buffer in reach gets its driver a size up, or a
# buffer of its own. Procedures are global, since the flow's hooks are
# sourced inside a procedure.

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
      set members {}
      foreach inst [$block getInsts] {
        if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
          continue
        }
        set output [[$inst findITerm X] getNet]
        if { $output != "NULL" && [clock_slew_root $output] == $root } {
          lappend members $inst
        }
      }
      dict set roots [$root getName] $members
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
