Power probe 1: the failing VSS rail with four clock buffers a row up
====================================================================

Sign-off run 19's project power check failed on current density: the VSS
Metal1 rail at y 922.32 um between x 708 and 802 um carried 0.823 mA/um
against the bar of 0.700 (117.6%), under eight sg13g2_buf_16 of the
register tree's eighth level in the two rows that share the rail. This
probe asks whether taking the four buffers of the upper row off that rail
is enough.

On a copy of routing run 17's final database, the four buffers whose row
starts at y 922.32 (``clkbuf_8_1_0``, ``clkbuf_8_3_0``, ``clkbuf_8_13_0``
and ``clkbuf_8_14_0`` of ``clkbuf_root_net_regs``) were moved one row up,
to y 926.10 with that row's orientation, at the same x, and
``scripts/power_integrity.py`` ran on the copy with sign-off run 19's
power table:

.. code-block:: tcl

   read_db build/flow/results/ihp-sg13g2/blerx_chip/eco/6_final.odb
   set block [ord::get_db_block]
   set orient ""
   foreach row [$block getRows] {
     if {[lindex [$row getOrigin] 1] == 926100} { set orient [$row getOrient]; break }
   }
   puts "row 926.10 orient $orient"
   foreach name {clkbuf_8_14_0_clkbuf_root_net_regs clkbuf_8_3_0_clkbuf_root_net_regs clkbuf_8_1_0_clkbuf_root_net_regs clkbuf_8_13_0_clkbuf_root_net_regs} {
     set inst [$block findInst $name]
     lassign [$inst getLocation] x y
     $inst setOrient $orient
     $inst setLocation $x 926100
     puts "$name moved from $y to [lindex [$inst getLocation] 1]"
   }
   write_db /var/cache/blerx/l19/probe/moved.odb

.. code-block:: text

   python3 scripts/power_integrity.py --odb moved.odb --signoff-dir build/signoff/full --out power

   VDD   Metal1 rail   4080   0.5419   0.700   77.4  mA/um, 858.090 to 952.470 at y 918.540, 18 cells drawing 358.6 uA
   VSS   Metal1 rail   4361   0.5033   0.700   71.9  mA/um, 708.090 to 802.470 at y 929.880, 45 cells drawing 419.6 uA
   POWER INTEGRITY PASS in 212 s

The worst VSS rail falls from 117.6% to 71.9% of the bar, and is then the
rail at y 929.88 that the moved buffers share with the row above; VDD
stays at 77.4%.

What is not shown
-----------------

The copy is no layout: the moved buffers overlap the cells, fill and decap
of the row above, their nets keep their old wires, and neither placement
nor routing nor timing was run on it. The probe shows only the rail
currents of that placement. A mend is an ECO stage that places the
buffers legally, routes their nets again, and then a sign-off.
