Routing run 1: global and detailed route of the tree's database
===============================================================

Global routing started from ``4_cts`` of clock tree run 2, with the layer
adjustments and tracks described in the floorplan document (section
Routing).

The first start stopped in pin access, before any routing:

.. code-block:: text

   [ERROR DRT-0302] Unsupported multiple pins on bterm adc_clk

The floorplan's ``place_io_terminals */pad`` matches the ``pad`` pin of each
pad cell and of its bond pad, so every signal port had two pins, a 70 um
square on the bond pad and a 3 um strip on the pad cell. The hook ahead of
global routing now keeps the bond pad's pin alone (60 pins removed).

Pin access then warned on 942 SRAM pins that lie off the Metal2 tracks
(``DRT-0418``), and found access for all of them. Global routing converged
after 17 extra iterations in 3 min 33 s, with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          414827        175291           42.26%             0 /  0 /  0
   Metal3          749076        301407           40.24%             0 /  0 /  0
   Metal4         1010660        229151           22.67%             0 /  0 /  0
   Metal5         1276406        183086           14.34%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 8248514 um

The repair on global-route parasitics found 479 setup endpoints (WNS
-1.280 ns, worse than the -0.265 ns after the tree, as expected with routed
wires) and 277 hold endpoints:

.. code-block:: text

       0* | ... |   -1.280 |  -70.9 | -123.3 | 479 | u_core/u_lane0/_6817_/D
    final | ... |   -0.112 |   -0.3 |   -0.2 |   2 | u_core/u_lane0/_6817_/D
   [INFO RSZ-0032] Inserted 159 hold buffers.

The antenna repair in the hook after global routing took four rounds (420,
63, 10 and 3 violations) and placed 544 diodes and 161 jumpers, after which
``check_antennas`` found none. The whole stage took 14 min 56 s.

Detailed routing ran with 6 threads. The first pass left 16,539 violations,
almost all Metal2 spacing and shorts, and the count fell to 6,269, 5,580,
210 and 8 in the next passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5580.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing     2726     53     71      3
   Short             2296    222    169     40
   ...
   [INFO DRT-0199]   Number of violations = 0.

One Metal2 short stayed for seven passes before it cleared in the 15th, 40
minutes after the start, with 6.39 m of wire and 662,639 vias. The router's
antenna check then found 32 violations in spite of the 30% margin at global
routing, on nets that the detailed route made longer than their guides. The
flow's one round of repair after detailed routing placed 44 diodes and ran
the router again, which starts with a full pass of its own.

The second router pass started from a full pass with 1,302 violations and
reached zero again in its eighth pass. The router's check then still found
two nets over the antenna limit on Metal3, both into flops of lane 1's
context wrapper:

.. code-block:: text

   Net: u_core/net29180
    Layer: Metal3
      Cumulative area ratio:  358.25
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
   Net: u_core/net29172
      Cumulative area ratio:  306.80
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

The flow allowed only one round of repair after detailed routing, so these
two are left in this run's database, and the sign-off antenna check will fail
on them. The flow now allows three rounds. Detailed routing with both passes
took 53 min 23 s with 6 threads and 6.2 GB of memory.

Before the final database is written, 53,701 of 120,029 filler cells (runs of
12 um or more) are taken out for the Activ fill (floorplan document, section
Seal ring, fill and GDS).

The final database was written with the flow's extraction, and the GDS got
its seal ring and fill (Activ 30.4% before fill and 37.3% after, GatPoly 7.9%
against the 15% minimum, see the floorplan document). The clock report on the
final database, with extracted parasitics, one corner a session and the
constraints in func mode:

=============================== ============== ==============
figure                          slow           fast
=============================== ============== ==============
core_clk latency, mean          2.332 ns       1.007 ns
SRAM clock lead                 0.90 to 1.01   0.40 to 0.45
toggle after stream registers   0.237 ns       0.085 ns
stream setup, hold at the pins  +3.152, +2.353 +3.463, +2.761
worst setup slack, TNS          +0.704 ns, 0   +2.608 ns, 0
worst hold slack                -0.025 ns      -0.053 ns
=============================== ============== ==============

Correction: the clock report ran ``extract_parasitics`` but never read the
result into the timer, so the figures above marked extracted have no wire
parasitics. Read back through a SPEF file in the same session, the database
gives setup -0.748 ns at slow (``u_core/u_filter/u_dl0/_347_/D``), and hold
+0.051 ns at slow and -0.088 ns at fast (91 endpoints, worst
``u_core/u_filter/u_dl1/_330_/SCD``). The report has been fixed.

The worst hold at slow is on an SRAM byte mask pin of the packet buffer
(``A_BM[47]``), and at fast on a shift path into a scan input in lane 0.
Both are within the flow's 0.03 ns margin of the multi-corner repair, which
does not see what one corner alone gives. They were not repaired in this run.

================================ =============== =============== ===============
figure                           after the tree  global route    final
================================ =============== =============== ===============
WNS (slow)                       -0.265 (est.)   -0.112 (est.)   -0.748 (ext.)
hold, worst of slow and fast     -0.048          met (margin)    -0.088
overflow                         -               0               -
router violations                -               -               0
antenna violations               -               0               2
cells (without fillers)          86,090          87,275          87,319
cell area                        1,777,941 um²   1,790,474 um²   1,790,713 um²
================================ =============== =============== ===============

The kit's density deck (``density.drc``) on the final GDS took 9 minutes and
fails four rules:

.. code-block:: text

   Activ      Density % = 37.31%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % =  7.89%  [Min = 15.00%]
   Metal1     Density % = 42.51%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 31.34%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 39.38%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 39.99%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 43.03%  [Min = 35.00%,  Max = 60.00%]

with markers GFil.g (1), M2.j (1), and the 800 um windows of M2Fil.h (16),
M3Fil.h (15), M4Fil.h (15) and M5Fil.h (6). The kit's metal fill keeps 0.42 um
from every wire and its 1 um squares do not reach 35% on Metal2 among the
cell pins, and the low windows still have to be located (the SRAMs block
Metal1 to Metal4 and get no fill there). GatPoly needs poly in the rows, for
example decap cells placed before detailed routing.

Not run here: sign-off itself, DRC and LVS with the kit's main decks, and the
strict antenna deck.

.. image:: route_1.png
   :width: 400
