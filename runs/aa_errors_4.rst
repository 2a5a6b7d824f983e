ECO aa_errors 4: release 1.1's chip
===================================

``make aa-final`` of commit f7490e4 ran in routing run 8's build folder,
whose final database is release 1.0's chip, with 8 threads, from 03:07 to
04:12. It made the patched copy, found the frozen synthesis of the copy up
to date, ran the ECO stage (edit, route, check, paths and judge) and then
the final report, GDS, clock report, seal ring and fill of the ECO chip.

.. image:: aa_errors_4.png
   :width: 400

The picture shows the ECO chip with a red square of 40 um round each of
its 236 new cells: the read-back logic beside the register table and the
compare logic of the three lanes.

Logic difference
----------------

The patched copy's synthesis (``eco/aa_errors/cone.py`` on the flattened
netlist, ``difference.txt``) names the four new registers and finds eight
registers whose next state now reads one of them:

================================================ ==========================
register                                         change
================================================ ==========================
``u_core/aa_max_errors[0..3]``                   new, MAX_ERRORS of both
                                                 entries
``u_core/u_laneN/stage2_match`` (N = 0, 1, 2)    match under the entry's
                                                 limit
``u_core/u_laneN/applied_entry[0]``              lowest matching entry
``u_core/u_ring.response_data[24]``, ``[25]``    AA_CONFIG read-back
================================================ ==========================

Their cones, cut where they reach a chip register or a named chip net that
reads no new register, hold 227 combinational cells and the four flops:
47 ``sg13g2_nand2_1``, 44 ``sg13g2_nor2_1``, 28 ``sg13g2_inv_1``, 21
``sg13g2_buf_1`` and 87 others. Each lane takes 56 to 60 of them (both
entries' limit comparison from the byte error counts, and the lowest-entry
choice), and the register table's side 55 (the write clamp of a 3, the four
flops and the read multiplexer of bits 24 and 25 with its own address
decode, since the decode's nets in the chip carry synthesis numbers and
cannot be matched by name). The 65 registers of the synthesis that the
chip holds under another name or not at all (the radix-4 outputs that the
flow removed, and ``frame_odd``) lie in no changed cone.

Cells and nets touched
----------------------

.. code-block:: text

   [INFO FLW-0183] before repair: setup 0.018 ns, hold -0.050 ns, 13 slew and 13 load misses
   [INFO FLW-0183] after repair_timing: setup 1.163 ns, hold -0.050 ns, 13 slew and 13 load misses
   [INFO FLW-0183] after the hold delays (4): setup 1.163 ns, hold -0.050 ns, 13 slew and 13 load misses
   [INFO FLW-0186] Worst setup slack through the new cells, estimated: 1.163 ns.
   [INFO FLW-0186] Worst hold slack through the new cells, estimated: 0.316 ns.
   [INFO FLW-0176] 236 cells added, 156 cells removed, 8 data pins moved, 317 nets to route.

The edit added the 231 cells of the difference, one buffer of the repair
(three cells were sized up, all new ones) and four delay cells in front of
the new flops' data pins. It removed the 156 cells of the old cones, which
drove nothing once the eight registers read the new logic. The largest
legalisation move was 122 um. The route step put back 64,524 of 64,676
decap cells, routed to no violation, and took two rounds of antenna repair
(7 diodes, then 1). The frozen check (sign-off's, run alone on this chip
before sign-off run 13) gave:

.. code-block:: text

   figures: cells_added=236 cells_removed=156 cells_resized=0 cells_moved=0 nets_rerouted=1209

The 1,209 rerouted nets are the 317 that the edit changed and the nets
that the detailed router ripped up beside them. These figures set the
goals of the ECO's sign-off configuration.

Timing before and after
-----------------------

Each class in every mode, from the frozen check step on each chip's own
extraction (release 1.0: its ECO's check after routing):

======================================= ================ ================
class, corner (every mode alike unless  release 1.0      release 1.1
named)
======================================= ================ ================
setup, func and bist, slow              +0.048 ns        +0.048 ns
setup, shift and capture, slow          +0.508 ns        +0.502 ns
recovery, func and bist, slow           +0.549 ns        +0.548 ns
hold, slow                              +0.132 ns        +0.133 ns
hold, fast                              +0.090 ns        +0.055 ns
slew and load misses (pads' own pins)   13 and 13        13 and 13
antenna violations                      0                0
======================================= ================ ================

The worst setup path is release 1.0's page-queue path. Through the new
cells the worst setup path is lane 2's entry match at slow, +0.799 ns
(estimated +1.163 ns):

.. code-block:: text

   0.407    3.448 v u_core/u_lane2/u_access_match.byte_errors[1][3]$_SDFF_PP1_/Q (sg13g2_sdfrbpq_1)
   0.919    4.635 v aa_errors_cell_216/Y (sg13g2_o21ai_1)
   0.660    6.051 ^ aa_errors_cell_223/Y (sg13g2_a22oi_1)
   0.910    8.290 ^ aa_errors_cell_230/Y (sg13g2_nor2_2)
            0.799   slack (MET)   u_core/u_lane2/applied_entry[0]$_SDFF_PP0_/D

The worst hold path through the new cells sets the chip's new worst hold at
fast, +0.055 ns against release 1.0's +0.090 ns. It runs from the table's
enable flop through two new gates into lane 0's entry register, and it was
estimated at +0.333 ns, so it got no delay cell:

.. code-block:: text

   0.157    1.211 v u_core/aa_enable[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.069    1.280 v u_core/max_cap28067/X (sg13g2_buf_8)
   0.079    1.359 ^ aa_errors_cell_108/Y (sg13g2_nand3_1)
   0.066    1.425 v aa_errors_cell_110/Y (sg13g2_nor2b_1)
            0.055   slack (MET)   u_core/u_lane0/applied_entry[0]$_SDFF_PP0_/D

This endpoint's routed hold came out 0.20 and 0.28 ns under its estimate
in ECO routes 2 and 4. The cause was not traced, and a hold margin above
0.3 ns would have put a delay cell there. The judge passed every class.
Sign-off run 13 then failed the chip on fanout (runs/signoff_13.rst): the
four new flops' clock and reset pins had joined the nearest tree nets, and
three of them went over eight loads. The judge does not count fanout.
