Routing run 18: release 1.5
===========================

``make -f flow/flow.mk place`` and then ``make -f flow/flow.mk final`` ran
in a clone at commit c5ec6e1 from an empty build folder on a new machine;
the clone took commits 86a1631 and cf3db20 before the clock tree and the
detailed route reached them (one procedure for the rail current's joins,
with the same result, and the detailed route's 14 threads). A first start
on commit 86ac59f, whose RTL left out part of the search's mend (run record
search 11), was stopped in its global route and its database is not used.
Acquisition runs and benches ran beside it all the time, so its times are
longer than alone.

Figures read from the stage logs:

.. code-block:: text

   global placement      563 s
   clock tree            716 s, 1,444 cells added by the repair after the tree, 1,409 of them delay cells
   [INFO FLW-0239] Rail current: 59.42 mW in 4600 clock cells, 242.54 mW in 81746 other cells scaled by 0.6151 to 149.18 mW.
   [INFO FLW-0236] VDD rail 0.471 mA/um, 67.4% of the bar of 0.700, at y 1848.420 x 1958.090 to 2052.470 (stretch)
   [INFO FLW-0236] VSS rail 0.443 mA/um, 63.3% of the bar of 0.700, at y 1852.200 x 2008.090 to 2102.470 (stretch)
   global route          2,620 s, total overflow 0, wire length 7,453,713 um
   [INFO FLW-0100] before repair, flow slow: setup -0.792 ns (TNS -102.02), hold -0.614 ns (TNS -11.08)
   [INFO FLW-0100] after fanout repair, flow slow: setup -0.055 ns (TNS -0.12), hold 0.135 ns (TNS 0.00)
   [INFO FLW-0100] after fanout repair, flow fast: setup 2.073 ns (TNS 0.00), hold 0.093 ns (TNS 0.00)
   [INFO FLW-0104] Repair on global-route parasitics added 1495 cells, 502 buffers and 993 delay cells in 1834 s.
   detailed route        5,564 s at 14 threads, 0 violations; antenna 23, then 4, then 0
                         5,721,714 um of wire, 666,011 vias

The rail current step after the tree found no stretch or feed over 80% of
its bar and moved no cell. On global-route parasitics release 1.5 misses
setup by 55 ps at the slow corner (release 1.4 met it by 134 ps in routing
run 17); the ECO on the routed chip's extraction mends setup there.

ECO
---

The stock final report ended at about 19:20. The ECO's clock-pin slew step
added 3 buffers, and its repair estimated, on the way:

.. code-block:: text

   [INFO FLW-0130] before, slow: setup -0.242 ns (TNS -0.59), hold -0.031 ns (TNS -0.03)
   [INFO FLW-0130] before, fast: setup 2.116 ns (TNS 0.00), hold 0.010 ns (TNS 0.00)
   [INFO FLW-0131] before: 15 slew and 16 load misses
   [INFO FLW-0218] Clock-pin slew: 0 pins moved, 0 drivers resized, 3 buffers added.
   [INFO FLW-0130] slow stages buffered, estimated, slow: setup 0.192 ns (TNS 0.00), hold -0.090 ns (TNS -0.50)

This record was written while the ECO ran. Its judges, its route, the ECO
chip's final report, GDS, seal ring and fill, the final rail report and
the sign-off had not run then. So no figure of the final chip is given
here, and the chip of release 1.5 is not signed off.

Rail current on bad inputs
--------------------------

The clock-tree stage's rail current step was run outside the flow on the
stage's database (``4_cts.odb``) with bad inputs, by the script below with
``RAIL_CURRENT_TARGET=0.8 RAIL_CURRENT_REACH_UM=80`` and the peak and
rounds given. Without the eight moves it is the script for the peak input.

.. code-block:: tcl

   # The clock-tree stage's rail current step on a bad input, outside the flow:
   # the clock-tree database of routing run 18 with the peak given as
   # RAIL_CURRENT_PEAK_MW and no mend rounds
   set project $::env(PROJECT)
   set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
   set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
   read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
   foreach size {64x64 256x64} { read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib }
   read_db $::env(ODB)
   set ::env(BLERX_CONSTRAINTS) $project/constraints
   set ::clock_tree_built 1
   set ::blerx_mode func
   source $project/constraints/blerx_chip.sdc
   set ::blerx_rc_corner slow
   source $project/flow/set_rc.tcl
   # Eight sg13g2_buf_16 of the register tree put in the two rows beside the
   # rail at y 922.32 um, between x 710 and 780 um, as release 1.4's tree put
   # them; they overlap the cells there until the mend legalises
   set block [ord::get_db_block]
   set names [lrange [lsort [lmap inst [get_cells clkbuf_5_*_0_clkbuf_root_net_regs] {get_full_name $inst}]] 0 7]
   set orient [dict create]
   foreach row [$block getRows] { dict set orient [[$row getBBox] yMin] [$row getOrient] }
   set k 0
   foreach name $names {
     set inst [$block findInst $name]
     set y [expr { $k < 4 ? 918540 : 922320 }]
     set x [expr { 710400 + 23040 * ($k % 4) }]
     $inst setOrient [dict get $orient $y]
     $inst setLocation $x $y
     puts "$name to ($x, $y) [dict get $orient $y]"
     incr k
   }
   estimate_parasitics -placement
   set ::env(REPORTS_DIR) [pwd]
   source $project/flow/rail_current.tcl
   rail_current::read_limits $::env(RAIL_CURRENT_LEF)
   rail_current::query [ord::get_db_block]
   set rail_left [rail_current::mend $::env(RAIL_CURRENT_TARGET) $::env(RAIL_CURRENT_ROUNDS)]
   foreach line [rail_current::report] { utl::info FLW 236 $line }
   set rail_over_bar [rail_current::over 1.0]
   if { [llength $rail_over_bar] > 0 } {
     utl::error FLW 237 "[llength $rail_over_bar] rail stretches or feeds over the current-density bar after the mend."
   }
   puts "no stretch over the bar"

.. code-block:: text

   cluster, peak 208.6, no round:  VSS rail 1.001 mA/um, 143.0% at y 922.320 x 708.090 to 802.470
                                   [ERROR FLW-0237] 1 rail stretches or feeds over the current-density bar after the mend.
   cluster, peak 208.6, 4 rounds:  [INFO FLW-0235] Rail current, round 1: 1 stretches or feeds over 80% of their bar, 34 cells moved.
                                   VDD rail 0.501 mA/um, 71.6% at y 926.100; VSS rail 0.440 mA/um, 62.9%; no stretch over the bar
   no moves, peak 400, no round:   VDD rail 1.073 mA/um, 153.2%; [ERROR FLW-0237] 24 rail stretches or feeds over the bar
   no moves, peak 400, 4 rounds:   207, 29, 19 and 0 cells moved; VDD 136.9%, VSS 101.7%; [ERROR FLW-0237] 3 over the bar
   no moves, peak 208.6, no round: VDD 67.0%, VSS 63.0%, no stretch over the bar

Run alone, the query gives 67.0% where the stage gave 67.4%, since the
stage's timer holds both corners and its own parasitics.
