# Branches from the trunk, SRAM clock lead, then setup and hold repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_ROOT)/flow/clock_arrival.tcl

# Sinks the tree builder left open
# On the first build with this tree the builder returned one clock gate of
# the packet buffer (u_core/u_buffer/_14221_) with its CLK pin on no net,
# because the gate stood on the same point as another one. The gates are now
# kept apart before the tree, and every sink that the trunk handed to the
# root is checked here as well. One that lost its net is joined to the
# nearest leaf net of the register tree.
set leaf_drivers {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_*_clkbuf_root_net_regs [$inst getName]] } {
    lappend leaf_drivers $inst
  }
}
proc ::cts_nearest_leaf { leaves x y } {
  set nearest NULL
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest == "NULL" || $distance < $nearest_distance } {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  return [list $nearest $nearest_distance]
}
set rejoined 0
set removed 0
foreach sink $::cts_root_sinks {
  lassign $sink inst_name pin_name
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    incr removed
    continue
  }
  set iterm [$inst findITerm $pin_name]
  if { [$iterm getNet] != "NULL" } {
    continue
  }
  if { [llength $leaf_drivers] == 0 } {
    utl::error FLW 185 "$inst_name/$pin_name lost its clock net and the tree has no leaf buffer."
  }
  lassign [cts_nearest_leaf $leaf_drivers {*}[$inst getLocation]] nearest nearest_distance
  set net [[$nearest findITerm X] getNet]
  $iterm connect $net
  incr rejoined
  utl::warn FLW 186 [format "%s/%s lost its clock net in the tree builder, joined to %s %.1f um away." \
    $inst_name $pin_name [$net getName] [expr { $nearest_distance / double($dbu) }]]
}
utl::info FLW 187 "$rejoined of [llength $::cts_root_sinks] root sinks joined again after the tree builder, $removed no longer in the design."

# Registers far from an inner buffer of the register tree
# The builder hangs some registers on inner nets of its tree, and 24 of them
# stood more than 150 um from the buffer that drives them on routing run 4.
# One, a collar input flop of lane 2, sat 436 um down a 1.5 mm net and saw
# 224 ps of clock slew at the typical corner against sign-off's 150 ps. Such
# a register moves to the nearest leaf buffer's net, if a leaf stands within
# 100 um of it; the leaves' arrivals are the ones the builder balanced.
set far_moved 0
set far_left 0
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_\d+_\d+_\d+_clkbuf_root_net_regs$} [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { $net == "NULL" } {
    continue
  }
  lassign [$inst getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [string match clkbuf_* [$load getName]] || [string match clkload* [$load getName]] } {
      continue
    }
    lassign [$load getLocation] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) <= 150 * $dbu } {
      continue
    }
    lassign [cts_nearest_leaf $leaf_drivers $x $y] nearest nearest_distance
    if { $nearest == "NULL" || $nearest_distance > 100 * $dbu } {
      incr far_left
      continue
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm X] getNet]
    incr far_moved
  }
}
utl::info FLW 190 "$far_moved registers far from an inner tree buffer moved to a leaf, $far_left with no leaf within 100 um."

# Clock buffers over the Liberty fanout limit
# Behind 21 clock gates of routing run 4 the builder hung 16 flops on one
# sg13g2_buf_16, against the kit's default_max_fanout of 8. Such a buffer
# gets twins on the same input net (flow/fanout.tcl).
source $::env(PROJECT_ROOT)/flow/fanout.tcl
set split_buffers 0
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    incr split_buffers [fanout_split_buffer $inst]
  }
}
if { $split_buffers > 0 } {
  global_connect
}
utl::info FLW 189 "$split_buffers clock buffers added where one drove more than $::fanout_limit loads."

# Constraints with propagated clocks
# The port budgets and out_clk follow the built tree only once the SDC is read
# again with the tree in place.
set ::clock_tree_built 1
source $::env(BLERX_CONSTRAINTS)/flow.sdc

# Stream outputs held out of the repair
# With both corners in one session out_clk's latency mixes them, which showed
# as -3.0 ns of setup and -3.2 ns of hold at the stream pins, and hold repair
# then buffered the stream for nothing. The stream is timed one corner at a
# time by the clock report and at sign-off instead.
set_false_path -to [get_ports {out_data[*] out_valid out_sop}]

# Tester inputs in shift and capture
# The flow's constraints cut the ADC and ring pins from core_clk, which they
# meet only in test mode. The test clock muxes take core_clk from a branch
# of their own, so the capture flops see it at another time than adc_clk
# and ring_clk, and the repair of the functional budgets does not cover the
# tester's hold. The tester's hold against the core_clk pin is put back for
# this repair. Its setup (16 ns in a 40 ns period) is left to sign-off.
set adc_pins [get_ports {adc_data[*]}]
set ring_pins [get_ports {ring_sdi ring_cs_n}]
unset_path_exceptions -from $adc_pins -to [get_clocks core_clk]
unset_path_exceptions -from $ring_pins -to [get_clocks core_clk]
set_false_path -setup -from [concat $adc_pins $ring_pins] -to [get_clocks core_clk]
set_input_delay -clock core_clk -min 0.0 -add_delay [concat $adc_pins $ring_pins]
estimate_parasitics -placement
clock_update

# Ungated flops level with the gated ones
# The builder leaves the flops behind clock gates later than those on the
# ungated tree, by about 0.38 ns on average at the slow corner, and the scan
# chains join both kinds at random. Buffers are put ahead of the ungated
# tree's top buffer, one at a time, until the two means are within 0.06 ns.
proc ::cts_ungated_top { iterm root_net } {
  set net [$iterm getNet]
  set top NULL
  while { $net != "NULL" && $net != $root_net } {
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      return NULL
    }
    set top [$driver getInst]
    set net [[$top findITerm A] getNet]
  }
  return [expr { $net == $root_net ? $top : "NULL" }]
}

set root_net [lindex $::cts_trunk_nets end]
set ungated {}
set gated {}
set ungated_top NULL
foreach pin [clock_register_pins core_clk rise] {
  set iterm [sta::sta_to_db_pin $pin]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set top [cts_ungated_top $iterm $root_net]
  if { $top != "NULL" } {
    set ungated_top $top
    lappend ungated $pin
  } else {
    lappend gated $pin
  }
}
proc ::cts_mean_arrival { pins } {
  return [clock_mean [lmap pin $pins { clock_arrival $pin rise }]]
}
set delay_buffers 0
set gap [expr { [cts_mean_arrival $gated] - [cts_mean_arrival $ungated] }]
utl::info FLW 179 [format "Gated flops %.3f ns behind the ungated ones (%d and %d flops)." \
  $gap [llength $gated] [llength $ungated]]
while { $ungated_top != "NULL" && $gap > 0.06 && $delay_buffers < 6 } {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "clkbuf_ungated_delay_$delay_buffers"]
  lassign [$ungated_top getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [$ungated_top findITerm A]
  set net [$input getNet]
  $input disconnect
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clkbuf_ungated_delay_${delay_buffers}_net"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $input connect $net
  set ungated_top $buffer
  incr delay_buffers
  estimate_parasitics -placement
  clock_update
  set gap [expr { [cts_mean_arrival $gated] - [cts_mean_arrival $ungated] }]
}
utl::info FLW 180 [format "%d buffers ahead of the ungated tree, gap now %.3f ns." $delay_buffers $gap]

# Register latency on core_clk at the slow corner
set register_pins [clock_register_pins core_clk rise]
set arrivals {}
foreach pin $register_pins {
  set arrival [clock_arrival $pin rise]
  if { $arrival ne "" } {
    lappend arrivals $arrival
  }
}
set register_latency [clock_mean $arrivals]
utl::info FLW 81 [format "core_clk register latency %.3f ns over %d flops." $register_latency [llength $arrivals]]

# Branches
# A branch is a line of sg13g2_buf_16 at the trunk's spacing from the
# driver of a tree net to a target, horizontal leg first, and its loads hang
# on the last buffer. The first buffer stands beside the driver, so that the
# tapped net carries no long stub and the registers below it keep their
# time. The arrival is estimated at 0.25 ns for the first and last buffers
# and 0.40 ns a millimetre on the way at the slow corner.
proc ::cts_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc ::cts_sta_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc ::cts_estimate { tap x y } {
  lassign $tap net tap_x tap_y arrival
  return [expr { $arrival + 0.25 + 0.40e-3 * (abs($x - $tap_x) + abs($y - $tap_y)) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc ::cts_branch { name tap x y loads } {
  set block [ord::get_db_block]
  set spacing [expr { $::cts_repeater_spacing * [$block getDbUnitsPerMicron] }]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  lassign $tap net from_x from_y
  set leg [expr { abs($x - $from_x) }]
  set length [expr { $leg + abs($y - $from_y) }]
  set steps [expr { max(1, int(ceil(double($length) / $spacing))) }]
  set buffers {}
  for { set index 0 } { $index <= $steps } { incr index } {
    set walked [expr { $length * $index / double($steps) }]
    if { $walked <= $leg } {
      set buffer_x [expr { $from_x + ($x > $from_x ? 1 : -1) * $walked }]
      set buffer_y $from_y
    } else {
      set buffer_x $x
      set buffer_y [expr { $from_y + ($y > $from_y ? 1 : -1) * ($walked - $leg) }]
    }
    set buffer [odb::dbInst_create $block $master "${name}_$index"]
    $buffer setLocation [expr { int($buffer_x) }] [expr { int($buffer_y) }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_${index}_net"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lappend buffers $buffer
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  return $buffers
}

proc ::cts_remove_branch { buffers loads } {
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Tap points
# Every buffered net of the trunk and of the ungated core_clk register tree
# can feed a branch, with its driver's place and arrival. The pad's own net
# is left out, because the pad drives a long wire slowly.
proc ::cts_tap { net } {
  set driver [cts_driver $net]
  lassign [[$driver getInst] getLocation] x y
  set arrival [clock_arrival [cts_sta_pin $driver] rise]
  if { $arrival eq "" } {
    return {}
  }
  return [list $net $x $y $arrival]
}

set trunk_taps {}
foreach net [lrange $::cts_trunk_nets 1 end] {
  set tap [cts_tap $net]
  if { [llength $tap] > 0 } {
    lappend trunk_taps $tap
  }
}
set tree_nets [dict create]
foreach net [lrange $::cts_trunk_nets 1 end] {
  dict set tree_nets [$net getName] $net
}
set tree_flops 0
foreach pin $register_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set found {}
  while { $net != "NULL" && ![dict exists $tree_nets [$net getName]] } {
    set driver [cts_driver $net]
    if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      set found {}
      break
    }
    lappend found $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { $net != "NULL" && [dict exists $tree_nets [$net getName]] } {
    incr tree_flops
    foreach net $found {
      dict set tree_nets [$net getName] $net
    }
  }
}
set taps $trunk_taps
dict for {name net} $tree_nets {
  if { [lsearch -exact $::cts_trunk_nets $net] < 0 } {
    set tap [cts_tap $net]
    if { [llength $tap] > 0 } {
      lappend taps $tap
    }
  }
}
utl::info FLW 82 "[llength $taps] tap nets from the trunk and the tree of $tree_flops ungated flops."

proc ::cts_pick { taps x y target } {
  set best {}
  set earliest {}
  foreach tap $taps {
    set estimate [cts_estimate $tap $x $y]
    if { $estimate <= $target && ([llength $best] == 0 || $estimate > [cts_estimate $best $x $y]) } {
      set best $tap
    }
    if { [llength $earliest] == 0 || $estimate < [cts_estimate $earliest $x $y] } {
      set earliest $tap
    }
  }
  return [expr { [llength $best] > 0 ? $best : $earliest }]
}

# Branch requests
# Each macro gets a branch to a point just outside its 30 um halo in front of
# its clock pins, aimed at an arrival that gives the lead. Each test clock
# mux gets one to its core_clk input, aimed so that its domain's flops see
# core_clk in test mode when the core registers do. Their paths to and from
# the core registers (the FIFO, the ring handshake and the scan chains) then
# need no hold buffers in shift and capture. The delay of the mux and of its
# domain's tree is measured on the functional clock. A branch comes from the
# tap whose estimated arrival is the latest that still meets the aim, and a
# branch that ends more than 0.1 ns late is built again from an earlier tap.
set lead_target 1.0
set requests {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pins {}
  foreach pin_name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin_name]
    if { [$iterm getNet] == "NULL" } {
      lappend clock_pins $iterm
    }
  }
  if { [llength $clock_pins] == 0 } {
    continue
  }
  set pin_box [[lindex $clock_pins 0] getBBox]
  set macro_box [$inst getBBox]
  set x [$pin_box xMin]
  if { [$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax] } {
    set y [expr { [$macro_box yMin] - 32 * $dbu }]
  } else {
    set y [expr { [$macro_box yMax] + 32 * $dbu }]
  }
  lappend requests [list $inst A_CLK $x $y $clock_pins [expr { $register_latency - $lead_target }]]
}
foreach mux $::cts_test_muxes {
  lassign $mux inst pin_name
  set functional_pin {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if { [llength [get_property $pin clocks]] > 0 } {
        set functional_pin [[$iterm getMTerm] getName]
      }
    }
  }
  if { $functional_pin eq "" } {
    utl::error FLW 177 "[$inst getName] has no functional clock input."
  }
  set functional_clock [get_name [lindex [get_property [get_pins [$inst getName]/$functional_pin] clocks] 0]]

  # The free test_mode pin reaches the domain's clock pins as data through
  # the mux's select, so the select is held while the clock is measured.
  set select [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set select [lsearch -all -inline -not -exact [lmap pin $select { get_full_name $pin }] [$inst getName]/$functional_pin]
  set select [lsearch -all -inline -not -exact $select [$inst getName]/$pin_name]
  set_case_analysis 0 [get_pins $select]
  clock_update
  set domain {}
  foreach pin [clock_register_pins $functional_clock rise] {
    lappend domain [clock_arrival $pin rise]
  }
  set domain_delay [expr { [clock_mean $domain] \
    - [clock_arrival [get_pins [$inst getName]/$functional_pin] rise] }]
  unset_case_analysis [get_pins $select]
  clock_update
  lassign [$inst getLocation] x y
  lappend requests [list $inst $pin_name $x $y [list [$inst findITerm $pin_name]] \
    [expr { $register_latency - $domain_delay }]]
  utl::info FLW 171 [format "%s: the %s domain is %.3f ns behind the mux over %d flops." \
    [$inst getName] $functional_clock $domain_delay [llength $domain]]
}

set built {}
foreach request $requests {
  lassign $request inst pin_name x y loads target
  if { [[$inst getMaster] isBlock] } {
    set name "macro_clock_branch_[llength $built]"
  } else {
    set name "clkbuf_[string map {/ _ . _} [$inst getName]]_branch"
  }
  set buffers [cts_branch $name [cts_pick $taps $x $y $target] $x $y $loads]
  lappend built [list $inst $pin_name $x $y $loads $target $name $buffers]
}
estimate_parasitics -placement
clock_update

foreach round {1 2} {
  set rebuilt {}
  foreach branch $built {
    lassign $branch inst pin_name x y loads target name buffers aim
    if { $aim eq "" } {
      set aim $target
    }
    set late [expr { [clock_arrival [get_pins [$inst getName]/$pin_name] rise] - $target }]
    if { $late > 0.1 } {
      cts_remove_branch $buffers $loads
      set aim [expr { $aim - $late }]
      set name ${name}_early
      set buffers [cts_branch $name [cts_pick $taps $x $y $aim] $x $y $loads]
    }
    lappend rebuilt [list $inst $pin_name $x $y $loads $target $name $buffers $aim]
  }
  set built $rebuilt
  estimate_parasitics -placement
  clock_update
}
global_connect
detailed_placement
estimate_parasitics -placement
clock_update
foreach branch $built {
  lassign $branch inst pin_name x y loads target name buffers
  set arrival [clock_arrival [get_pins [$inst getName]/$pin_name] rise]
  set tap [[[[lindex $buffers 0] findITerm A] getNet] getName]
  utl::info FLW 83 [format "%s/%s fed from %s through %d buffers at %.3f ns (aim %.3f), %.3f ns ahead of the registers." \
    [$inst getName] $pin_name $tap [llength $buffers] $arrival $target [expr { $register_latency - $arrival }]]
}


# Falling-edge capture flops level with the rising ones
# A falling clock edge leaves the kit's input pad about 0.58 ns later than a
# rising one at the slow corner, so the DDR capture flops that take the
# falling edge of a test clock mux's domain were about 0.8 ns behind the
# rising ones in every mode, which the port skew of the ADC pins pays for.
# Their inverters are moved to the net of the domain's tree that brings the
# falling-edge flops nearest the rising ones. The net is chosen on the
# functional clock with the mux's select held.
foreach mux $::cts_test_muxes {
  lassign $mux inst pin_name
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set functional_pin {}
  foreach pin $pins {
    if { [llength [get_property $pin clocks]] > 0 && [get_property $pin lib_pin_name] ne $pin_name } {
      set functional_pin $pin
    }
  }
  set functional_clock [get_name [lindex [get_property $functional_pin clocks] 0]]
  set half_period [expr { [get_property [get_clocks $functional_clock] period] / 2.0 }]
  set select [get_pins [lsearch -all -inline -not -exact [lmap pin $pins { get_full_name $pin }] [get_full_name $functional_pin]]]
  set select [get_pins [lsearch -all -inline -not -exact [lmap pin $select { get_full_name $pin }] [$inst getName]/$pin_name]]
  set_case_analysis 0 $select
  clock_update
  set falling [clock_register_pins $functional_clock fall]
  set rising {}
  foreach pin [clock_register_pins $functional_clock rise] {
    set rising_inst [sta::sta_to_db_inst [$pin instance]]
    foreach fall_pin $falling {
      set fall_inst [sta::sta_to_db_inst [$fall_pin instance]]
      if { [[[$fall_inst findITerm D] getNet] getName] eq [[[$rising_inst findITerm D] getNet] getName] } {
        lappend rising $pin
      }
    }
  }
  if { [llength $falling] == 0 || [llength $rising] == 0 } {
    unset_case_analysis $select
    continue
  }
  set rising_latency [clock_mean [lmap pin $rising { clock_arrival $pin rise }]]
  set falling_latency [expr { [clock_mean [lmap pin $falling { clock_arrival $pin rise }]] - $half_period }]

  # Domain tree nets above the first rising flop, leaf first
  set nets {}
  set net [[sta::sta_to_db_pin [lindex $rising 0]] getNet]
  while { $net != "NULL" } {
    lappend nets $net
    set driver [cts_driver $net]
    if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set inverters {}
  foreach pin $falling {
    set driver [cts_driver [[sta::sta_to_db_pin $pin] getNet]]
    if { $driver != "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]] } {
      lappend inverters [[$driver getInst] findITerm A]
    }
  }
  if { [llength $inverters] == 0 } {
    unset_case_analysis $select
    continue
  }
  # Routing run 6 hung 12 such inverters, with one flop each, on the mux's
  # output, which then drove 14 loads against the kit's limit of 8. They
  # are merged into stronger ones first, and only a net with room for them
  # within the limit is taken.
  set inverters [fanout_merge_inverters $inverters sg13g2_inv_4]
  estimate_parasitics -placement
  clock_update
  set falling_latency [expr { [clock_mean [lmap pin $falling { clock_arrival $pin rise }]] - $half_period }]
  set inverter_net [[lindex $inverters 0] getNet]
  set offset [expr { $falling_latency - [clock_arrival [cts_sta_pin [cts_driver $inverter_net]] rise] }]
  set best NULL
  set best_error 0.0
  foreach net $nets {
    set others 0
    foreach load [fanout_loads $net] {
      if { [lindex $load 0] ni $inverters } {
        incr others
      }
    }
    if { $others + [llength $inverters] > $::fanout_limit } {
      continue
    }
    set error [expr { abs([clock_arrival [cts_sta_pin [cts_driver $net]] rise] + $offset - $rising_latency) }]
    if { $best == "NULL" || $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  if { $best == "NULL" } {
    utl::warn FLW 197 "No net of the $functional_clock tree has room for [llength $inverters] inverters within the fanout limit."
    set best $inverter_net
  }
  if { $best != $inverter_net } {
    foreach input $inverters {
      $input disconnect
      $input connect $best
    }
    estimate_parasitics -placement
    clock_update
  }
  set moved_latency [expr { [clock_mean [lmap pin $falling { clock_arrival $pin rise }]] - $half_period }]
  utl::info FLW 183 [format "%d falling-edge flops of %s on %s, %.3f ns after the rising ones (was %.3f ns)." \
    [llength $falling] $functional_clock [$best getName] [expr { $moved_latency - $rising_latency }] \
    [expr { $falling_latency - $rising_latency }]]
  unset_case_analysis $select
  clock_update
}

# out_clk toggle level with the stream registers
# The toggle flop captures on the falling edge through an inverter at its
# clock pin, and the tree left it about 0.9 ns behind the stream registers at
# the slow corner, which the host's hold at the pins pays for. The inverter
# is moved to the net of the stream registers' own tree, above any clock gate,
# whose arrival brings the toggle nearest them.
set stream_pins {}
foreach pin [get_fanin -to [get_ports {out_data[*] out_valid out_sop}] -startpoints_only -flat] {
  if { ![get_property $pin is_port] && [llength [get_property $pin clocks]] == 1 } {
    lappend stream_pins $pin
  }
}
set toggle_pin {}
foreach pin [get_fanin -to [get_ports out_clk] -startpoints_only -flat] {
  if { ![get_property $pin is_port] } {
    set toggle_pin $pin
  }
}
set toggle_iterm [sta::sta_to_db_pin $toggle_pin]
set inverter [[cts_driver [$toggle_iterm getNet]] getInst]
if { [llength $stream_pins] > 0 && [string match sg13g2_inv_* [[$inverter getMaster] getName]] } {
  set stream_arrivals {}
  foreach pin $stream_pins {
    lappend stream_arrivals [clock_arrival $pin rise]
  }
  set stream_latency [clock_mean $stream_arrivals]
  set toggle_latency [expr { [clock_arrival $toggle_pin rise] - 3.472 }]
  set inverter_input [$inverter findITerm A]
  set inverter_delay [expr { $toggle_latency \
    - [clock_arrival [cts_sta_pin [cts_driver [$inverter_input getNet]]] rise] }]

  # Stream tree nets above the last clock gate, leaf first
  set nets {}
  set net [[sta::sta_to_db_pin [lindex $stream_pins 0]] getNet]
  while { $net != "NULL" } {
    lappend nets $net
    set driver [cts_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set master [[$driver getInst] getMaster]
    if { [$master isPad] } {
      break
    }
    if { [string match sg13g2_slgcp_* [$master getName]] } {
      set nets {}
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif { [string match sg13g2_buf_* [$master getName]] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      set nets {}
      break
    }
  }
  set best NULL
  set best_error 0.0
  foreach net $nets {
    set arrival [clock_arrival [cts_sta_pin [cts_driver $net]] rise]
    set error [expr { abs($arrival + $inverter_delay - $stream_latency) }]
    if { $best == "NULL" || $error < $best_error } {
      set best $net
      set best_error $error
    }
  }
  if { $best != "NULL" } {
    $inverter_input disconnect
    $inverter_input connect $best
    estimate_parasitics -placement
    clock_update
    utl::info FLW 86 [format "out_clk toggle moved to %s, %.3f ns after the stream registers (was %.3f ns)." \
      [$best getName] [expr { [clock_arrival $toggle_pin rise] - 3.472 - $stream_latency }] \
      [expr { $toggle_latency - $stream_latency }]]
  }
}

# Tester's hold in the repair
# The exceptions for the tester inputs must match the constraints' own, or
# the tester's hold stays cut without a word, so a hold path from each group
# of pins to core_clk is looked for now that the test clock muxes are fed.
foreach ports [list $adc_pins $ring_pins] {
  set tester_paths 0
  foreach path [find_timing_paths -from $ports -path_delay min -group_path_count 100 -endpoint_path_count 1] {
    if { [get_name [get_property $path endpoint_clock]] eq "core_clk" } {
      incr tester_paths
    }
  }
  if { $tester_paths == 0 } {
    utl::error FLW 184 "No hold path from [get_full_name [lindex $ports 0]] to core_clk."
  }
}

# Clock-pin slew
# The bar is taken at the slow corner on placement parasitics, which read a
# long clock net's slew well under its extraction, so a register 400 um or
# more from its driver moves as well, to a buffer of its own tree within
# 200 um. The ECO mends what the extraction still shows over the bar
# (flow/eco.tcl).
source $::env(PROJECT_ROOT)/flow/clock_slew.tcl
lassign [clock_slew_mend 0.15 400 200] slew_moved slew_resized slew_buffered slew_left
utl::info FLW 204 "Clock-pin slew: $slew_moved pins moved, $slew_resized drivers resized,\
  $slew_buffered pins buffered, $slew_left still over the bar."

# Setup and hold repair
# Hold from scan_en is repaired too. Its zero input delay leaves about 6,000
# scan enable pins up to 2.5 ns short of hold behind the register tree, and
# sign-off times that hold in shift and capture, where the tester changes it.
proc ::cts_count_cells { } {
  set cells 0
  set delay_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr cells
    if { [string match sg13g2_dlygate* [[$inst getMaster] getName]] } {
      incr delay_cells
    }
  }
  return [list $cells $delay_cells]
}
lassign [cts_count_cells] cells_before delay_before
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Rebuffer strings
# The setup repair can leave a string of single-load buffers on a side path
# and then miss setup through it. In one trial 40 such buffers stood on the
# transform's use_zero net and took word_second from +5.1 ns to -2.1 ns.
# Strings of four or more are removed, and setup is repaired once more.
proc ::cts_single_buffer_load { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    return NULL
  }
  set inst [[lindex $loads 0] getInst]
  if { ![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    return NULL
  }
  return $inst
}
set strings {}
foreach inst [$block getInsts] {
  if { ![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  if { [cts_single_buffer_load $input_net] == $inst } {
    set driver [cts_driver $input_net]
    if { $driver != "NULL" && [string match *rebuffer* [[$driver getInst] getName]] } {
      continue
    }
  }
  set members [list $inst]
  set next [cts_single_buffer_load [[$inst findITerm X] getNet]]
  while { $next != "NULL" } {
    lappend members $next
    set next [cts_single_buffer_load [[$next findITerm X] getNet]]
  }
  if { [llength $members] >= 4 } {
    foreach member $members {
      lappend strings [$member getName]
    }
  }
}
utl::info FLW 181 "[llength $strings] buffers in rebuffer strings of four or more."
# remove_buffers strips every buffer of the design, the tree too, when a name
# is unmatched, so each name is looked up first.
if { [llength [get_cells -quiet $strings]] != [llength $strings] } {
  utl::error FLW 182 "Rebuffer strings not found by name."
}
if { [llength $strings] > 0 } {
  remove_buffers {*}$strings
  repair_timing_helper -setup
  detailed_placement
  estimate_parasitics -placement
}
lassign [cts_count_cells] cells_after delay_after
utl::info FLW 84 "Repair after the tree added [expr { $cells_after - $cells_before }] cells,\
  [expr { $delay_after - $delay_before }] of them delay cells."

set unit_timing_report 4_cts_units.rpt
source $::env(PROJECT_ROOT)/flow/unit_timing.tcl

source $::env(PROJECT_ROOT)/flow/row_orientation.tcl
check_row_orientation [ord::get_db_block] "after the clock tree"

# Current along the rails
# Cells leave every rail stretch and feed over the target, and the stage
# fails if one stays over the bar (flow/rail_current.tcl).
source $::env(PROJECT_ROOT)/flow/rail_current.tcl
rail_current::read_limits $::env(RAIL_CURRENT_LEF)
rail_current::query [ord::get_db_block]
set rail_left [rail_current::mend $::env(RAIL_CURRENT_TARGET) $::env(RAIL_CURRENT_ROUNDS)]
set rail_report [open $::env(REPORTS_DIR)/4_cts_rail_current.rpt w]
foreach line [rail_current::report] {
  puts $rail_report $line
  utl::info FLW 236 $line
}
puts $rail_report "moved $rail_current::moved cells; [llength $rail_left] stretches or feeds over the target"
close $rail_report
set rail_over_bar [rail_current::over 1.0]
if { [llength $rail_over_bar] > 0 } {
  utl::error FLW 237 "[llength $rail_over_bar] rail stretches or feeds over the current-density bar after the mend."
}
if { $rail_current::moved > 0 } {
  check_row_orientation [ord::get_db_block] "after the rail current mend"
  estimate_parasitics -placement
}
