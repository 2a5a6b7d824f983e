Routing run 13: release 1.2 with the align mend and the held estimate
=====================================================================

``make final`` ran in a fresh clone of commit 662356a with an empty build
folder from 12:42, with the flow at 8 threads, beside sign-off run 16 of
the previous chip, the lane's checks and a CI run, so the machine's load
stood at 4 to 15 on 15 cores. Commit 662356a holds the lane's align judged
on three alternating decisions and the offset estimate held from the lock
(run records search 2 and level 1). Its RTL differs from that of the tree
from commit df6a23a on only in a comment of ``rtl/demod_lane.sv``.

.. code-block:: text

   stage               elapsed   peak MB  sha1 of the database
   1_synth                0:04       264  7bbcbd2b06989b37baa0
   2_1_floorplan          0:13       428  c83b6c7e0438822606a2
   2_4_floorplan_pdn      0:26       383  68483dee50ac2f70d1c7
   3_3_place_gp           3:21      1272  a8a0ec15e4da20ceb858
   3_4_place_resized      4:43       780  24740beb0c5428316a98
   3_5_place_dp           2:07       776  695af305ca6df1562b03
   4_1_cts                6:27      1130  69b1a99f76e946ede678
   5_1_grt               24:58      2702  6a326f35029cfaa48f35
   5_2_route           1:17:29      6562  4d67ea0e4de04d0e87a4

Synthesis gave 70,781 cells, 144 fewer than routing run 12, since the
held estimate drops the locked offset step and the align mend reuses two
context bits and adds no flop.

Placement, clock tree and global route
--------------------------------------

After the tree the worst endpoint is in the transform, and the packet
buffer's path of routing run 12 (-0.190 ns there) meets timing:

.. code-block:: text

   wns_slow_ns -0.006
   whs_slow_ns 0.153
   whs_fast_ns 0.098
   u_core.u_transform  1  -0.006  -0.006  u_core/u_transform/input_select[1]$_DFF_PN1_/Q -> u_core/u_transform/u_radix3/difference_re[15]$_DFF_P_/D

The global route had no overflow on any layer (Metal2 at 37% and Metal3
at 39% of their resources), and its repair left the flow's own timing with
margin, as in routing run 12:

.. code-block:: text

   [INFO FLW-0100] after fanout repair, flow slow: setup 0.150 ns (TNS 0.00), hold 0.104 ns (TNS 0.00)
   [INFO FLW-0100] after fanout repair, flow fast: setup 2.204 ns (TNS 0.00), hold 0.040 ns (TNS 0.00)
   [INFO FLW-0101] after fanout repair, flow: 13 slew and 13 load misses, 1083 s
   [INFO FLW-0104] Repair on global-route parasitics added 1646 cells, 289 buffers and 1357 delay cells in 1084 s.

Detailed route
--------------

Detailed routing went from 25,420 violations after the first iteration to
none in five iterations. Two rounds of antenna repair followed, 30 nets and
then one, and each rerouted to no violation, leaving no antenna. It took 77
minutes, against 113 for routing run 12 under a heavier load.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25420.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 30 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

ECO
---

The ECO of ``make final`` started at 14:55 on the routed base. Timed on
its own extraction (capacitance scaled by 1.12 at slow and 0.88 at fast),
the routed base misses setup by more than routing run 12's did, in the
packet buffer's page queue, where the ECO found its slow stages:

.. code-block:: text

   [INFO FLW-0130] before, slow: setup -0.347 ns (TNS -0.83), hold 0.089 ns (TNS 0.00)
   [INFO FLW-0130] before, fast: setup 2.248 ns (TNS 0.00), hold 0.016 ns (TNS 0.00)
   [INFO FLW-0131] before: 14 slew and 17 load misses
   [INFO FLW-0162] u_core/u_buffer/u_page_queue/_1544_/Y (sg13g2_nor2_1): slew 1.620 ns on a path short of the setup margin.

On the estimate after its repair (394 cells added or resized), the judge
found every class better and none worse:

.. code-block:: text

   [INFO FLW-0130] flow, limits settled, slow: setup 0.143 ns (TNS 0.00), hold 0.150 ns (TNS 0.00)
   [INFO FLW-0130] flow, limits settled, fast: setup 2.248 ns (TNS 0.00), hold 0.100 ns (TNS 0.00)
   [INFO FLW-0131] flow, limits settled: 13 slew and 13 load misses
   [INFO FLW-0151] 10 classes better and none worse.

Its detailed route went from 2,403 violations to none. The antenna rounds
then found 15 nets, 2, 1 and 1, each round on other nets than the last
(``u_core/net37901`` among the first, then ``net37878``, then
``u_core/net37894``), so the rounds mend each net that they route afresh
but the reroute breaks the rule on another:

.. code-block:: text

   [INFO FLW-0137] Antenna round 1: 15 nets routed afresh, 57 decap cells taken away.
   [INFO FLW-0137] Antenna round 2: 2 nets routed afresh, 3 decap cells taken away.
   [INFO FLW-0137] Antenna round 3: 1 nets routed afresh, 1 decap cells taken away.
   [INFO FLW-0137] Antenna round 4: 1 nets routed afresh, 0 decap cells taken away.

Round 4 was still routing when this record was written, with one round
left of ``ECO_ANTENNA_ROUNDS``. Whether the rounds end with no antenna, and
so whether the judge takes the ECO, the timing after its route, the GDS,
the seal ring and fill and the sign-off run of this chip, are not known
here. The database of every finished stage stays in the run's build
folder.

The picture (``runs/route_13.png``) is the routed base before the ECO,
drawn by ``flow/image.py`` from a DEF written from ``5_route.odb``.
