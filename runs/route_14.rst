Routing run 14: release 1.2 with the carrier-gated search
=========================================================

``make final`` ran in a fresh clone of commit 1b538e7 with an empty build
folder from 18:14, with the flow at 8 threads, beside the lane's
acquisition runs, the chip bench and a CI run, so the machine's load stood
at 5 to 15 on 15 cores. Commit 1b538e7 holds the search's offset steps on
pairs that can measure a carrier (run record search 4). While the ECO's
route ran, the clone was moved forward to a commit that adds the ECO's
antenna step, and the ECO's last steps were run from its recipe (section
ECO). No file under ``rtl/`` or ``constraints/`` and no flow setting
changed between the two, and the antenna step that ran differs from the
committed one only in its header comment, which was corrected after the
run.

.. code-block:: text

   stage               elapsed   peak MB  sha1 of the database
   1_synth                1:49       345  95ae6e10573254889d27
   2_1_floorplan          0:16       439  5f56a0f21f0470978a9e
   2_4_floorplan_pdn      0:26       392  c1dcd64aa897f48d77d5
   3_3_place_gp           6:09      1405  22a417aa7ceb62ab4a8f
   3_4_place_resized      2:44       720  808ebafd16f963753843
   3_5_place_dp           1:26       892  1df9fb8c2455af9f99da
   4_1_cts                4:10      1086  71e0230955eda8412483
   5_1_grt               14:16      2687  f95712892ace8538eec2
   5_2_route             57:35      6897  1648822d1894987e774a

Synthesis gave 71,029 cells, counted as routing run 13's 70,781, so the
search's gates and the correction of the kept total take about 80 cells a
lane.

Placement, clock tree and global route
--------------------------------------

After the tree setup met at slow with no margin left in any unit, and hold
missed at the ADC's capture registers (``u_adc.u_write/rise_sample``), which
the repair after the tree could not mend within its margin:

.. code-block:: text

   wns_slow_ns 0.000
   whs_slow_ns -0.607
   whs_fast_ns -0.249
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1355 hold buffers.

The global route had no overflow on any layer (Metal2 at 37% and Metal3 at
39% of their resources), and its repair met setup and hold in every mode:

.. code-block:: text

   [INFO FLW-0100] after fanout repair, flow slow: setup 0.120 ns (TNS 0.00), hold 0.207 ns (TNS 0.00)
   [INFO FLW-0100] after fanout repair, flow fast: setup 2.161 ns (TNS 0.00), hold 0.092 ns (TNS 0.00)
   [INFO FLW-0101] after fanout repair, flow: 13 slew and 13 load misses, 557 s
   [INFO FLW-0104] Repair on global-route parasitics added 1444 cells, 385 buffers and 1059 delay cells in 557 s.

Detailed route
--------------

Detailed routing went from 24,497 violations after the first iteration to
none in six iterations. Its antenna repair then found 21 nets, 4 and 1,
and left one net over the limit, which the ECO's check counted on the
routed base. It took 58 minutes.

ECO
---

On its own extraction the routed base misses setup in the packet buffer's
page queue, as routing run 13's did:

.. code-block:: text

   [INFO FLW-0130] before, slow: setup -0.373 ns (TNS -0.54), hold 0.165 ns (TNS 0.00)
   [INFO FLW-0130] before, fast: setup 2.213 ns (TNS 0.00), hold 0.047 ns (TNS 0.00)
   [INFO FLW-0131] before: 16 slew and 18 load misses

After its repair (424 cells added or resized, 13 slow stages buffered) the
estimate met setup by 0.208 ns, and the judge found 10 classes better and
none worse. The ECO's detailed route went from 2,598 violations to none.
The antenna rounds found 14 nets and then one, ``net38049``, in each of the
five rounds:

.. code-block:: text

   [INFO FLW-0137] Antenna round 1: 14 nets routed afresh, 50 decap cells taken away.
   [INFO FLW-0137] Antenna round 2: 1 nets routed afresh, 0 decap cells taken away.
   [INFO FLW-0137] Antenna round 5: 1 nets routed afresh, 0 decap cells taken away.
   [INFO FLW-0136] Antenna repair took 5 rounds.

The violating gate is ``u_core/u_transform/fanout34382/A``, a
``sg13g2_buf_1`` whose 200 um of Metal2 gives a ratio of 235 against 200.
The net carried nine diodes after the rounds, four beside the scan flops
of lane 1 that it also drives and five 15 to 91 um from the buffer, and
none shared the buffer's Metal2. The new step after
the rounds (``flow/eco_antennas.tcl``) puts a diode beside each violating
gate, legalised with every other cell locked, and routes its net afresh:

.. code-block:: text

   [INFO FLW-0171] Round 1: eco_antenna_diode_0 on net38049, 2.88 um from u_core/u_transform/fanout34382 in x and 0.0 um in y.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO FLW-0173] Antenna fix: 1 diodes in 1 rounds.

The running ``make final`` had finished the ECO with the old recipe when
the step was written, so we stopped it, put back the ECO's database from
before its judge, and ran the recipe's steps from the antenna step on
(``make -n`` of the ECO's database), and then ``make final`` again. Run with no round allowed, the step failed on the
same database with FLW-0172, as it must.

On the ECO's extraction after the antenna step, the judge took the ECO:

.. code-block:: text

   [INFO FLW-0149] func slow setup: -0.3730 (4) to 0.0764 (0), better
   [INFO FLW-0149] func fast hold: 0.0469 (0) to 0.0893 (0), same
   [INFO FLW-0149] all slow antenna:  (1) to  (0), better
   [INFO FLW-0151] 12 classes better and none worse.

The ECO's report and GDS, the clock report, the seal ring and fill followed,
and ``make final`` ended at 21:51 without an error. Sign-off run 17 reads
this chip.

The picture (``runs/route_14.png``) is the chip after the ECO and its
antenna step, drawn by ``flow/image.py`` from the ECO's ``6_final.def``
(``make -f flow/flow.mk routed-image``).
