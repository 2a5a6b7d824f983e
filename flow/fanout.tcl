# Loads over the kit's Liberty fanout limit (default_max_fanout of 8)
#
# A buffer that drives more than the limit gets twins on the same input net,
# one for each further group of loads. The loads are sorted along the wider
# side of their bounding box and cut into groups of equal size, and each
# buffer stands at its group's centre, so that the arrival at the loads stays
# about what it was. Antenna diodes are not loads here, as in sign-off's
# fanout count. The procedures are global, since the flow's hooks are
# sourced inside a procedure.

set ::fanout_limit 8

# Input pins on a net, antenna diodes left out, each with its cell's location
proc ::fanout_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match sg13g2_antenna* [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

# Split the loads of the buffer inst (pins A and X) into groups within the
# limit; returns the number of buffers added
proc ::fanout_split_buffer { inst } {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set net [[$inst findITerm X] getNet]
  if { $net == "NULL" } {
    return 0
  }
  set loads [fanout_loads $net]
  if { [llength $loads] <= $::fanout_limit } {
    return 0
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set loads [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $loads]
  set groups [expr { ([llength $loads] + $::fanout_limit - 1) / $::fanout_limit }]
  set size [expr { ([llength $loads] + $groups - 1) / $groups }]
  set input_net [[$inst findITerm A] getNet]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $loads [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    if { $group == 0 } {
      set buffer $inst
    } else {
      set buffer [odb::dbInst_create $block $master "[$inst getName]_split$group"]
      set group_net [odb::dbNet_create $block "[$net getName]_split$group"]
      $group_net setSigType [$net getSigType]
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm X] connect $group_net
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $group_net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 188 "[$inst getName]: [llength $loads] loads split over $groups buffers."
  return [expr { $groups - 1 }]
}

# Signal nets over the limit: buffers are split, other drivers are counted
# and named, since cloning them changes the logic's timing in other ways
proc ::fanout_repair_signals { } {
  set block [ord::get_db_block]
  set added 0
  set left 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    if { [llength [fanout_loads $net]] <= $::fanout_limit } {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver != "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      incr added [fanout_split_buffer [$driver getInst]]
    } else {
      set name [expr { $driver == "NULL" ? "no driver" : [[$driver getInst] getName] }]
      utl::warn FLW 192 "[$net getName] ($name) drives [llength [fanout_loads $net]] loads and is not a buffer."
      incr left
    }
  }
  if { $added > 0 } {
    global_connect
  }
  utl::info FLW 193 "$added buffers added on signal nets over $::fanout_limit loads, $left such nets left."
  return $added
}

# Inverters that feed clock pins from one net, merged into as few as the
# limit allows: each group, cut along the wider side of the loads' bounding
# box, keeps one inverter of the given master at its loads' centre, which
# takes the loads of the others; the others and their nets are removed.
# Returns the inverters' input pins that remain.
proc ::fanout_merge_inverters { inputs master_name } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach input $inputs {
    foreach load [fanout_loads [[[$input getInst] findITerm Y] getNet]] {
      lappend loads [list $input {*}$load]
    }
  }
  set groups [expr { ([llength $loads] + $::fanout_limit - 1) / $::fanout_limit }]
  if { $groups >= [llength $inputs] } {
    return $inputs
  }
  set xs [lmap load $loads { lindex $load 2 }]
  set ys [lmap load $loads { lindex $load 3 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set loads [lsort -integer -index [expr { $width >= $height ? 2 : 3 }] $loads]
  set size [expr { ([llength $loads] + $groups - 1) / $groups }]
  set kept {}
  set used {}
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $loads [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    set keeper NULL
    foreach member $members {
      set inst [[lindex $member 0] getInst]
      if { $inst ni $used } {
        set keeper $inst
        break
      }
    }
    if { $keeper == "NULL" } {
      utl::error FLW 196 "No inverter left to keep for group $group of the merge."
    }
    lappend kept [$keeper findITerm A]
    lappend used $keeper
    $keeper swapMaster $master
    set output_net [[$keeper findITerm Y] getNet]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member input iterm x y
      if { [$iterm getNet] ne $output_net } {
        $iterm disconnect
        $iterm connect $output_net
      }
      incr sum_x $x
      incr sum_y $y
    }
    $keeper setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $keeper setPlacementStatus PLACED
  }
  foreach input $inputs {
    set inst [$input getInst]
    if { $inst in $used } {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if { [llength [fanout_loads $output_net]] > 0 } {
      utl::error FLW 194 "[$inst getName] still drives loads after the merge."
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  utl::info FLW 195 "[llength $inputs] clock inverters merged into $groups of $master_name."
  return $kept
}
