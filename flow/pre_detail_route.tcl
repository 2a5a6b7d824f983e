# Threads of the detailed route (DETAIL_ROUTE_THREADS, flow/config.mk)
set_thread_count $::env(DETAIL_ROUTE_THREADS)

# Decap cells in the rows before detailed routing
#
# The cells alone leave GatPoly at about 8% of the die against the 15% minimum
# of GFil.g. A decap cell carries about 35% GatPoly and 44% Activ of its row
# area, against 32% and 33% for a filler of the same width, and placed before
# detailed routing it keeps Metal1 clear of the router's wires. Each gap keeps
# three sites free at its end, so that the antenna repair after detailed
# routing still finds room for its diodes.
set block [ord::get_db_block]
set decap_master [[ord::get_db] findMaster sg13g2_decap_8]
set decap_width [$decap_master getWidth]

set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isPad] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

set decap_count 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set reserve [expr { 3 * $site_width }]
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set cells {}
  if { [dict exists $occupied $y] } {
    set cells [lsort -integer -index 0 [dict get $occupied $y]]
  }
  lappend cells [list [$row_box xMax] [$row_box xMax]]
  set gap_start [$row_box xMin]
  foreach cell $cells {
    lassign $cell cell_start cell_end
    if { $cell_end <= [$row_box xMin] || $cell_start >= [$row_box xMax] + 1 } {
      continue
    }
    set count [expr { ($cell_start - $gap_start - $reserve) / $decap_width }]
    for { set index 0 } { $index < $count } { incr index } {
      set decap [odb::dbInst_create $block $decap_master "decap_$decap_count"]
      $decap setOrient [$row getOrient]
      $decap setLocation [expr { $gap_start + $index * $decap_width }] $y
      $decap setPlacementStatus PLACED
      incr decap_count
    }
    set gap_start [expr { max($gap_start, $cell_end) }]
  }
}
global_connect
check_placement -verbose
utl::info FLW 96 "Placed $decap_count decap cells."

source $::env(PROJECT_ROOT)/flow/row_orientation.tcl
check_row_orientation [ord::get_db_block] "before detailed routing"
