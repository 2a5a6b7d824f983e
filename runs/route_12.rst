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

The ECO of ``make final`` started at 08:09 on the routed base.
