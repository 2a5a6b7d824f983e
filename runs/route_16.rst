Routing run 16: release 1.3 with the ECO's clock-pin slew mend
==============================================================

``make -f flow/flow.mk place`` and then ``make -f flow/flow.mk route``
and ``make -f flow/flow.mk final`` ran in a fresh clone with an empty
build folder from 03:50, with the flow and the ECO at 8 threads. The clone
was at commit 0935027 for synthesis, floorplan and placement. The clock
tree ran with the ECO's new procedures already added to
``flow/clock_slew.tcl`` but not yet committed, and the step after the tree
calls the same procedure as in commit 0935027; its database has routing
run 15's digest. From the global route on, the clone held the files of
commit 46158d8, which differs from commit 721d3b4 in comments and the
floorplan document alone, so every stage ran as commit 46158d8 builds it.
A CI run of ``.ci/run`` beside the flow, with an empty HOME on a clean
clone of commit 46158d8, passed (CI_EXIT 0).

.. code-block:: text

   stage               elapsed   peak MB  sha1 of the database
   1_2_yosys              1:33       337  db55a7b2af4616c41536
   2_4_floorplan_pdn      0:22       384  5a2fc8b1115c7143e86b
   3_3_place_gp           3:41      1360  fa59dbd97d8d90876345
   3_4_place_resized      4:09       704  616a2cd95ebe204f97b9
   3_5_place_dp           2:23       872  ac892e47eb822b8c8e17
   4_1_cts                7:32      1104  57667b48fdef7078f869
   5_1_grt               24:44      2641  157b91ea9b9a560df611
   5_2_route           1:07:34      8405  2b8d51d62c94e73dbb6e

Every database up to the clock tree, and the routed one, has the same
digest as routing run 15's (``runs/route_15.rst``), so the two runs built
the same chip up to the ECO, and that run's figures for the tree, the
global route and the detailed route stand for this one. The global route's
database differs in its digest only; its repair gave the same figures
(setup +0.122 ns at slow, hold +0.023 ns at fast, 1,482 cells added).

Clock-pin slew before the ECO
-----------------------------

The ECO's new first step timed the routed base at the typical corner on
its nominal extraction in func mode:

.. code-block:: text

   [INFO FLW-0216] Base at typical: 12 register or macro clock pins over 150 ps, the worst u_core/pair_data[7]$_SDFF_PN0_/CLK at 205 ps.
   [INFO FLW-0210] 20102 clock tree pins, 12 register or macro pins over 130 ps.
   [INFO FLW-0214] clknet_2_0_0_u_core\/_2439_ (sg13g2_buf_16): 6 pins over the bar, buffered at their centre.
   [INFO FLW-0214] clknet_2_1_0_u_core\/_2439_ (sg13g2_buf_16): 6 pins over the bar, buffered at their centre.

The worst pin and its figure, 205 ps, are those that sign-off read on the
same layout, with 12 pins over 150 ps in each mode. All twelve are ADC
pair registers (``pair_data``) behind the clock gate ``_2439_``, on two
level-2 nets of its tree, each an ``sg13g2_buf_16`` driving six registers.
No buffer of the same tree within 150 um took them, and their driver is
already the largest buffer, so each net got one ``sg13g2_buf_8`` at its
six pins' centre. On the clock tree's database with placement parasitics
``pair_data[7]`` reads 93 ps at slow, which is why the step after the tree
left it.

ECO
---

The repair made the two buffers first and then repaired as before:

.. code-block:: text

   [INFO FLW-0130] before, slow: setup -0.206 ns (TNS -1.17), hold 0.057 ns (TNS 0.00)
   [INFO FLW-0130] before, fast: setup 2.167 ns (TNS 0.00), hold -0.024 ns (TNS -0.03)
   [INFO FLW-0218] Clock-pin slew: 0 pins moved, 0 drivers resized, 2 buffers added.
   [INFO FLW-0130] flow, limits settled, slow: setup 0.202 ns (TNS 0.00), hold 0.121 ns (TNS 0.00)
   [INFO FLW-0130] flow, limits settled, fast: setup 2.167 ns (TNS 0.00), hold 0.100 ns (TNS 0.00)

Both judges passed it (15 classes better and none worse). Its route put
58,895 of 59,840 decap cells back and needed two antenna rounds (13 nets,
then 2), and the third check found no antenna. The check on the ECO chip's
own extraction, one corner a session, with every mode:

.. code-block:: text

   class                         slow       fast       typical
   setup, func and bist      +0.147 ns  +2.723 ns  +2.445 ns
   setup, shift and capture  +0.339 ns  +2.472 ns  +1.735 ns
   hold, func and bist       +0.111 ns  +0.090 ns  +0.104 ns
   hold, shift and capture   +0.111 ns  +0.089 ns  +0.104 ns
   clock pins over 150 ps    8 (was 20) 0 (was 11) 0 (was 12)
   worst clock-pin slew      162 ps     106 ps     128 ps (was 205)
   antenna violations        0

Sign-off's bar is the typical corner's, where the worst register clock
pin is now ``pair_data[4]`` at 128 ps. The slow corner, which sign-off
does not hold to the bar, keeps 8 pins over 150 ps.

The ECO took from 05:55 to 06:56. The stock final report, the GDS, the
clock report on the final database and the seal ring and fill followed,
and ``make final`` ended with exit 0. The picture is
``runs/route_16.png`` (``make -f flow/flow.mk routed-image``).

.. image:: route_16.png
