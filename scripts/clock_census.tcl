# Clock tree cells, insertion delay and hold delay cells of a routed chip
#
# Run as: openroad -no_init -exit scripts/clock_census.tcl with CENSUS_ODB,
# CENSUS_CORNER (slow or fast) and CENSUS_SPEF (that corner's extraction)
# set. Timing is read in func mode with the constraints' 5% derate, one
# corner a session.
set project [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(CENSUS_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set corner_name {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign $corner_name($corner) cells pads macros

# Libraries, database, parasitics and constraints
read_liberty $platform/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
foreach size {64x64 256x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$macros.lib
}
read_db $::env(CENSUS_ODB)
set spef $::env(CENSUS_SPEF)
sta::set_path_divider [lindex [exec grep -m1 -a DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::env(BLERX_CONSTRAINTS) $project/constraints
set ::clock_tree_built 1
set ::blerx_mode func
source $project/constraints/blerx_chip.sdc
source $project/flow/clock_arrival.tcl
clock_update

proc summary { name values } {
  set sorted [lsort -real $values]
  puts [format "%-28s %6d %7.3f %7.3f %7.3f %7.3f" $name [llength $values] \
    [lindex $sorted 0] [clock_mean $values] [lindex $sorted end] \
    [expr { [lindex $sorted end] - [lindex $sorted 0] }]]
}

# Insertion delay
puts "corner $corner"
puts [format "%-28s %6s %7s %7s %7s %7s" group pins min mean max spread]
foreach clock_name {core_clk adc_clk ring_clk} {
  set arrivals {}
  foreach pin [clock_register_pins $clock_name rise] {
    if { [string match */A_CLK [get_full_name $pin]] } {
      continue
    }
    set arrival [clock_arrival $pin rise]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  summary "$clock_name rising flops" $arrivals
  if { $clock_name eq "core_clk" } {
    set core_mean [clock_mean $arrivals]
  }
}
set sram_arrivals {}
set leads {}
foreach pin [get_pins -hierarchical */A_CLK] {
  set arrival [clock_arrival $pin rise]
  lappend sram_arrivals $arrival
  lappend leads [expr { $core_mean - $arrival }]
}
summary "SRAM clock pins" $sram_arrivals
summary "SRAM lead on mean register" $leads

# Clock tree cells
# Walked back from every clock pin through buffers, inverters, clock gates
# and clock muxes, so that a data buffer is never counted.
set block [ord::get_db_block]
proc tree_cell { inst } {
  return [regexp {^sg13g2_(buf|inv|slgcp|mux2)} [[$inst getMaster] getName]]
}
array set clock_inputs {buf A inv A slgcp CLK mux2 {A0 A1}}
set pending {}
foreach inst [$block getInsts] {
  foreach pin {CLK A_CLK} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      lappend pending [$iterm getNet]
    }
  }
}
array set seen {}
while { [llength $pending] > 0 } {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    if { [info exists seen($driver)] || ![tree_cell $driver] } {
      continue
    }
    set seen($driver) 1
    regexp {^sg13g2_([a-z0-9]+)_} [[$driver getMaster] getName] -> kind
    foreach pin $clock_inputs($kind) {
      set input [$driver findITerm $pin]
      if { [$input getNet] ne "NULL" } {
        lappend pending [$input getNet]
      }
    }
  }
}
array set masters {}
foreach driver [array names seen] {
  incr masters([[$driver getMaster] getName])
}
foreach master [lsort [array names masters]] {
  puts "tree $master $masters($master)"
}
set dummy 0
foreach inst [$block getInsts] {
  if { [string match clkload* [$inst getName]] } {
    incr dummy
  }
}
puts "tree dummy_loads $dummy"

# Hold cells by the endpoints they serve
# Hold repair names its cells hold*. Each chain of them is followed to the
# pins it drives, and through any logic there to the timing endpoints. A
# cone of over 2,000 cells is cut short and marked as such.
proc hold_cell { inst } {
  return [regexp {(^|/)hold} [$inst getName]]
}
proc endpoint_kind { iterm } {
  set name [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  regsub {\[.*} $pin {} pin
  switch -glob $name {
    RM_IHPSG13* { return "SRAM $pin" }
    sg13g2_IOPad* { return "output pad" }
    sg13g2_sdf* { return "register $pin" }
    sg13g2_slgcp* { return "clock gate $pin" }
    sg13g2_antennanp { return "diode" }
  }
  return ""
}
proc cone_kinds { net } {
  set kinds {}
  set pending [list $net]
  array set seen {}
  while { [llength $pending] > 0 && [array size seen] < 2000 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set kind [endpoint_kind $iterm]
      if { $kind eq "diode" } {
        continue
      }
      if { $kind ne "" } {
        lappend kinds $kind
        continue
      }
      set load [$iterm getInst]
      if { [info exists seen($load)] } {
        continue
      }
      set seen($load) 1
      foreach output [$load getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  if { [llength $pending] > 0 } {
    lappend kinds "cone cut short"
  }
  return [lsort -unique $kinds]
}
proc chain_ends { inst } {
  set cells 1
  set direct {}
  set through {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    set kind [endpoint_kind $iterm]
    if { [hold_cell $load] } {
      lassign [chain_ends $load] more more_direct more_through
      incr cells $more
      lappend direct {*}$more_direct
      lappend through {*}$more_through
    } elseif { $kind eq "diode" } {
      continue
    } elseif { $kind ne "" } {
      lappend direct $kind
    } else {
      foreach output [$load getITerms] {
        if { [$output isOutputSignal] } {
          lappend through {*}[cone_kinds [$output getNet]]
        }
      }
    }
  }
  return [list $cells [lsort -unique $direct] [lsort -unique $through]]
}
array set served {}
set cells 0
set chains 0
foreach inst [$block getInsts] {
  if { ![hold_cell $inst] } {
    continue
  }
  incr cells
  set head 1
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] && [hold_cell [$iterm getInst]] } {
      set head 0
    }
  }
  if { !$head } {
    continue
  }
  incr chains
  lassign [chain_ends $inst] length direct through
  set key "[join $direct {, }] | [join $through {, }]"
  incr served(chains,$key)
  incr served(cells,$key) $length
}
puts "hold_cells $cells"
puts "hold_chains $chains"
foreach key [lsort [array names served chains,*]] {
  set kind [string range $key 7 end]
  puts [format "hold %5d chains %5d cells  %s" $served($key) $served(cells,$kind) $kind]
}
