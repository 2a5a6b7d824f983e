Routing run 15: release 1.3 with the lock's move and the clock-slew step
========================================================================

``make final`` ran in a fresh clone with an empty build folder from 06:49,
with the flow at 8 threads, beside the lane's acquisition runs, the draws
at the pads, two helpers' model runs and two CI runs, so the machine's
load stood at 8 to 20 on 15 cores. The clone was at commit 86b2cd8 for
synthesis, floorplan and placement and was moved to commit ec0129a before
the clock tree began. Between the two only the clock-slew step
(``flow/clock_slew.tcl``, ``flow/post_cts.tcl``) and two unused exports of
``flow/config.mk`` changed, so every stage ran from the files of commit
ec0129a. No file under ``rtl/`` or ``constraints/`` changed after it.

.. code-block:: text

   stage               elapsed   peak MB  sha1 of the database
   1_synth                2:05       342  f3709e5da6e66f615d9c
   2_1_floorplan          0:16       431  77e95dca81e90e9e8b2e
   2_4_floorplan_pdn      0:34       385  5a2fc8b1115c7143e86b
   3_3_place_gp           6:32      1360  fa59dbd97d8d90876345
   3_4_place_resized      7:41       705  616a2cd95ebe204f97b9
   3_5_place_dp           4:15       872  ac892e47eb822b8c8e17
   4_1_cts                9:07      1104  57667b48fdef7078f869
   5_1_grt               45:16      2640  13e47655a7e3fb6c94e7
   5_2_route           2:40:51      8535  2b8d51d62c94e73dbb6e

Synthesis gave 71,677 cells, counted as routing run 14's 71,029.

Clock tree
----------

The new step after the tree found no register far from the clock tree's
inner buffers this time, but it mended the pins that the bar or the
distance named:

.. code-block:: text

   [INFO FLW-0200] 20102 clock tree pins: 26 register or macro pins to mend, 334 inner pins over 150 ps.
   [INFO FLW-0205] u_core/u_adc.u_write/fall_sample[5]$_DFF_N_/CLK: 173 ps, its driver u_core/u_adc.u_write/_307__35967 from sg13g2_inv_4 to sg13g2_inv_8.
   [INFO FLW-0201] u_core/u_adc.u_write/read_pointer_sync[2]$_DFF_P_/CLK: 95 ps, moved to clkbuf_3_5__f_u_core\/adc_domain_clk_regs 22 um away.
   [INFO FLW-0201] u_core/u_buffer/channel_offset[26][3]$_DFF_P_/CLK: 67 ps, moved to clkbuf_2_3__f_u_core\/u_buffer\/_06952_ 113 um away.
   [INFO FLW-0204] Clock-pin slew: 5 pins moved, 1 drivers resized, 0 pins buffered, 0 still over the bar.

The inverter ahead of six falling-edge ADC capture flops went one size up,
and four ADC synchronizer registers and one packet-buffer register, each
400 um or more from its driver, moved to buffers of their own trees. The
step passes over the other 20 pins it named without a line, which it does
only for a pin within the bar, so they were falling-edge flops brought
within it by the resize and far registers with no buffer of their tree
within 200 um.

We had tried the step on the clock-tree database of the released RTL
(built at commit fda2dfb in another folder) before this run. There it
moved the two packet-buffer registers that sign-off run 17 read at 282 and
210 ps (``update_page[1]`` and ``[0]``, 166 and 154 ps at slow on placement
parasitics, 824 and 789 um from their level-8 drivers) to leaf buffers 117
and 113 um away. Its first version also moved the SRAM clock pins off their
branches, since a macro's origin lies far from its pin, so SRAMs are left
out of the distance test.

After the tree setup was -0.084 ns at slow (lane 1's ``slot_open``) and
hold +0.100 ns at fast on placement parasitics. The clock report gives the
worst inner pin at 696 ps at slow (the input of the first buffer behind a
transform clock gate), which the step counts and does not mend.

Global and detailed route
-------------------------

The global route had no overflow (Metal2 at 37% and Metal3 at 39% of
their resources), and its repair met setup and hold in every mode:

.. code-block:: text

   [INFO FLW-0100] after fanout repair, flow slow: setup 0.122 ns (TNS 0.00), hold 0.156 ns (TNS 0.00)
   [INFO FLW-0100] after fanout repair, flow fast: setup 2.114 ns (TNS 0.00), hold 0.023 ns (TNS 0.00)
   [INFO FLW-0104] Repair on global-route parasitics added 1482 cells, 502 buffers and 980 delay cells in 1870 s.

Detailed routing went from 24,964 violations after the first iteration to
none. Its antenna repair then found 26 nets and 3, each round routed again
to no violation, and the third check found none. It took 2 h 41 min on
the loaded machine, against 58 minutes for routing run 14, most of it in
the two extra rounds.

ECO
---

On its own extraction the routed base missed setup at slow and hold at
fast:

.. code-block:: text

   [INFO FLW-0130] before, slow: setup -0.206 ns (TNS -1.17), hold 0.057 ns (TNS 0.00)
   [INFO FLW-0130] before, fast: setup 2.167 ns (TNS 0.00), hold -0.024 ns (TNS -0.03)
   [INFO FLW-0131] before: 15 slew and 15 load misses

After its repair (482 cells added or resized) the estimate met setup by
0.202 ns and hold by 0.100 ns. This record was committed while the ECO's
route was still running, so its judge, its antenna rounds, the clock
report on the final database, the seal ring and fill and the sign-off are
not in it.
