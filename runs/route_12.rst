Routing run 12: release 1.2 with the search's mend
==================================================

``make route`` ran in a fresh clone of commit 8aafec3 with an empty build
folder from 05:06, with the flow at 8 threads, beside an ECO trial of the
previous chip, the acquisition runs and a CI run, so the machine's load
stood at 16 to 26 on 15 cores for most of it. Commit 8aafec3 holds the
lane's search with the timing votes, the quiet symbols and the lock's
totals (run record search 1). The clone was brought to commit 1e4c823
before the stock final report, for the ECO's scripts (run record ECO
mend), which change no stage before the ECO.

.. code-block:: text

   stage            elapsed    peak MB  sha1 of the database
   1_synth             0:03        264  a7d914434a313f1b3807
   2_1_floorplan       0:14        429  c0478a0023b5334e079e
   3_3_place_gp        9:02       1279  cc93feeeddbfaba24f80
   3_5_place_dp        2:11        777  5fb43ecfa35ca82fae07
   4_1_cts             8:53       1065  cf7e37c2db61c17bab08
   5_1_grt            30:34       2622  67e9c40269ce2e530aca
   5_2_route        1:52:32       6674  1930d09a4f90bccc836b

Synthesis gave 70,925 cells (70,575 for routing run 11), and the lanes
grew by 0.7% of their area for the three stage-1 flops of the votes and
the flags' logic.

Placement, clock tree and global route
--------------------------------------

After the placement's setup repair the worst endpoint is the output port
``out_data[6]`` at -0.648 ns, as in routing run 11 (-0.608 ns), which the
tree's propagated clocks settle. After the tree the worst is in the packet
buffer, and every lane endpoint is within 0.05 ns:

.. code-block:: text

   wns_slow_ns -0.190
   whs_slow_ns 0.204
   whs_fast_ns 0.098
   u_core.u_buffer   4  -0.368  -0.190  u_core/u_buffer/picked_select[10]$_DFF_P_/Q -> u_core/u_buffer/decide_start$_DFF_P_/D
   u_core.u_lane2    1  -0.050  -0.050  u_core/u_lane2/stage2_meta[21]$_DFF_P_/Q -> u_core/u_lane2/write_context[89]$_DFF_P_/D

The global route had no overflow, and its repair in every mode left the
flow's own timing with margin, where routing run 11 kept +0.027 ns:

.. code-block:: text

   [INFO FLW-0100] after fanout repair, flow slow: setup 0.150 ns (TNS 0.00), hold 0.149 ns (TNS 0.00)
   [INFO FLW-0100] after fanout repair, flow fast: setup 2.191 ns (TNS 0.00), hold 0.093 ns (TNS 0.00)
   [INFO FLW-0101] after fanout repair, flow: 13 slew and 13 load misses, 1256 s
   [INFO FLW-0104] Repair on global-route parasitics added 1170 cells, 258 buffers and 912 delay cells in 1256 s.

Detailed route
--------------

Detailed routing went from 24,626 violations after the first iteration to
none, and one round of antenna repair mended the two nets that broke the
rule after it. It took 113 minutes under the machine's load, against 61 in
routing run 11.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24626.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 2 antenna violations.
   [INFO ANT-0002] Found 0 net violations.

The routed base, timed by the ECO on its own extraction (capacitance
scaled by 1.12 at slow and 0.88 at fast), misses setup as routing run 11's
did, by less:

.. code-block:: text

   [INFO FLW-0130] before, slow: setup -0.229 ns (TNS -0.70), hold 0.118 ns (TNS 0.00)
   [INFO FLW-0130] before, fast: setup 2.208 ns (TNS 0.00), hold 0.034 ns (TNS 0.00)
   [INFO FLW-0131] before: 13 slew and 18 load misses

ECO
---

The ECO of ``make final`` ran from 08:09 on the routed base, with the
scripts of run record ECO mend and the antenna rounds that route a
failing net afresh. Its repair took 14 minutes and its route step 53. The
repair first buffered 29 slow stages on 60 paths, most of them in the
packet buffer and its page queue, then repaired slew, load, setup and hold
on the estimate:

.. code-block:: text

   [INFO FLW-0163] 29 slow stages on 60 paths buffered.
   [INFO FLW-0130] slow stages buffered, estimated, slow: setup 0.095 ns (TNS 0.00), hold 0.118 ns (TNS 0.00)
   [INFO FLW-0133] flow: 705 cells added or resized, 1395 nets without wires.
   [INFO FLW-0130] flow setup round 1, estimated, slow: setup 0.203 ns (TNS 0.00), hold 0.118 ns (TNS 0.00)

The detailed route left 18 nets over the antenna limit. The first round
took 21 decap cells from beside their gates, put in 81 diodes and routed
the 18 nets afresh, which left one (``u_core/bin_q[9]`` at a lane 2 gate,
a Via1 ratio of 213 against 200). The second round mended it:

.. code-block:: text

   [INFO ANT-0002] Found 18 net violations.
   [INFO FLW-0137] Antenna round 1: 18 nets routed afresh, 21 decap cells taken away.
   [INFO ANT-0002] Found 1 net violations.
   [INFO FLW-0137] Antenna round 2: 1 nets routed afresh, 0 decap cells taken away.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0136] Antenna repair took 2 rounds.

The judge took the ECO on its own extraction of the routed result:

.. code-block:: text

   [INFO FLW-0149] func slow setup: -0.2293 (9) to 0.1009 (0), better
   [INFO FLW-0149] func slow load:  (18) to  (13), better
   [INFO FLW-0151] 6 classes better and none worse.

=========================== ============== ============== ==============
figure                      routed base    ECO estimate   ECO routed
=========================== ============== ============== ==============
setup, func and bist, slow  -0.229 ns (9)  +0.203 ns      +0.101 ns
setup, shift and capture    +0.482 ns      +0.200 ns      +0.347 ns
hold, slow                  +0.118 ns      +0.118 ns      +0.119 ns
hold, fast                  +0.034 ns      +0.100 ns      +0.073 ns
slew and load misses        13 and 18      13 and 13      13 and 13
route and antenna           0 and 0        -              0 and 0
=========================== ============== ============== ==============

The 13 slew and 13 load misses that remain are OpenSTA's counts against
Liberty's limits, the same counts as on the estimate of routing run 11's
ECO. We did not list them, and sign-off's electrical check, which takes the
pads' board loads from its configuration, had not run on this chip when
this record was written.

``make routed-image`` drew the chip after the ECO (``runs/route_12.png``).
The final clock report at slow, on the ECO's extraction, gives the SRAMs'
clock lead as 1.00 to 1.39 ns, 1.15 ns on average (routing run 11: 0.99 to
1.37 ns, mean 1.13):

.. code-block:: text

   lead u_core/u_filter/u_dl0/u_macro/A_CLK                           1.385
   lead u_core/u_lane2/u_context_high/u_macro/A_CLK                   1.000

Not run
-------

The seal ring and fill of the ECO variant ended at 09:42, and sign-off run
15 of this chip started then. Its slack check, on its own extraction, gave
the same worst slacks as the ECO's (setup +0.101 ns in func at slow, hold
+0.073 ns at fast). The rest of that run had not ended when this record was
written.
