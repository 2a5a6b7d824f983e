Routing run 11: release 1.2 routed
==================================

``make signoff`` ran in a fresh clone of commit c40f5e2 with an empty build
folder from 19:44, with the flow at 8 threads, beside a trial of routing run
10's global route and CI runs. Commit c40f5e2 holds release 1.2's RTL (the
RTL of routing run 10) and the new flow constraints of ``scan_en``, whose
cause routing run 10's record gives. The clone was brought to the later
commits a7eeef9 and 82934e8 while it ran (``make signoff`` writes the built
cases, and the gate-level rows in ``signoff/pending``), which change no stage
of the flow.

.. code-block:: text

   stage                  seconds  peak MB  sha1 of the database
   1_synth                      2      264  16d49e11604018e7a7e4
   3_3_place_gp               291     1274  10f792c728d495b63191
   3_5_place_dp                98      777  07d3acb2a64546514b8b

Synthesis and global placement gave the same databases as routing run 10.

First attempt: the test clock muxes on flipped rows
---------------------------------------------------

The first attempt routed the chip, with no violation after detailed routing
and none after three rounds of antenna repair, and then stopped in the stock
final report at 21:38:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_core/u_adc_clock_mux.u_mux/VDD at location (392.400um, 1594.692um).
   [WARNING PSM-0039] Unconnected instance u_core/u_ring_clock_mux.u_mux/VDD at location (1335.120um, 1231.812um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The clock tree hook moves each test clock mux to the median of its capture
flops and holds it FIRM, so that the tree builder leaves it there. The
legaliser leaves a FIRM cell alone too, and both muxes kept the orientation
R0 of their placed rows on rows of orientation MX, with their VDD pins on
the VSS rail. Release 1.0's muxes had landed on R0 rows. The hook now gives
each mux the orientation of its new row, and ``flow/row_orientation.tcl``
fails the stage after the tree and before detailed routing on any core
cell that disagrees with its row (FLW-0201). The check passed on the placed
database and failed on the first attempt's clock tree database with the two
muxes. The first fix set the orientation after the location, and since
``setOrient`` mirrors a cell about its origin, the muxes came out MX on the
R0 row below. The check stopped that build after the tree, and the fix
(commit 98ac4cb) sets the orientation first.

The clock tree and everything after it were built again from the placed
database from 22:08, at commit 98ac4cb.

Clock tree and global route
---------------------------

.. code-block:: text

   stage                  seconds  peak MB  sha1 of the database
   4_1_cts                    284     1068  3aa4273bfad16c0295b3
   5_1_grt                   1366     2613  e131c8978045696297ca
   5_2_route                 3686     6736  4926389bf25ad89135a4
   5_3_fillcell                 4      521  2aea3f48587dc5f49e43

After the tree (``4_cts_units.rpt``) setup was -0.009 ns at slow (TNS
-0.036 ns over six endpoints in the lanes, the packet buffer and the ADC
frame) and hold +0.097 ns at fast. The register latency of ``core_clk`` was
2.910 ns over 14,583 flops, and the tree's repair added 1,424 cells (1,420
delay cells). Every core cell agreed with its row.

The global route had no overflow (Metal2 37.2%, Metal3 38.4%, Metal4 13.5%
and Metal5 15.3% of their resources). The repair on its parasitics ran:

============================================ ============ ===========
flow mode, after                             slow setup   fast hold
============================================ ============ ===========
the stage's start                            -0.984 ns    -0.121 ns
flow repair                                  -0.072 ns    +0.096 ns
setup repair behind hold                     +0.104 ns    -0.270 ns
shift round                                  +0.027 ns    -0.041 ns
capture round                                +0.027 ns    -0.041 ns
fanout repair, the stage's end               +0.027 ns    +0.039 ns
============================================ ============ ===========

The setup repair behind the hold round took fast hold to -0.270 ns (TNS
-23.6 ns), and the shift round's hold repair won it back. Shift and capture
ended at setup +0.027 ns at slow and hold -0.041 ns at fast (TNS -0.08 ns),
which the ECO on the routed extraction repairs in every mode. The repair
added 1,243 cells (955 delay cells), and four rounds of antenna repair
placed 289 diodes and left no violation.

Detailed routing took 61 minutes. It ended with no violation, and the
antenna check after it found 24 nets, then 1, then none, in three rounds
(46 diodes). The chip has 5.70 m of signal wire. The stock final report's
supply check passed on both nets.

ECO on the routed extraction
----------------------------

The ECO stage of ``make final`` (``flow/eco.tcl``) started at 23:46 on the
routed chip's extraction, scaled to each corner. Its check before the repair
and on the repair's estimate, mode by mode:

=============================== ============== ==============
figure                          routed chip    ECO estimate
=============================== ============== ==============
setup, func and bist, slow      -0.405 ns (3)  -0.111 ns (1)
setup, shift and capture, slow  +0.304 ns      +0.231 ns
hold, every mode, slow          -0.031 ns (2)  +0.117 ns
hold, func and bist, fast       +0.045 ns      +0.100 ns
hold, shift and capture, fast   -0.066 ns (4)  +0.100 ns
slew and load misses            13 and 14      13 and 13
=============================== ============== ==============

A count in brackets is the number of failing endpoints. The worst setup
path ends in the page queue's ``head_page`` registers, as in release 1.0.
The judge found 12 classes better and none worse, so the changed nets were
routed, from 00:05 to 01:11, with three rounds of antenna repair. The check
on the ECO's own extraction then read:

=============================== ============== ==============
figure                          routed chip    after the ECO
=============================== ============== ==============
setup, func and bist, slow      -0.405 ns (3)  -0.394 ns (2)
hold, every mode, slow          -0.031 ns (2)  +0.108 ns
hold, every mode, fast          -0.066 ns (4)  +0.073 ns
antenna                         0              1
=============================== ============== ==============

The routed repair gained only 11 ps of the page queue's setup, against
294 ps on the estimate, and it left one antenna violation: ``u_core/bist_bus[8]``
at the input of the hold delay cell ``u_core/u_transform/hold36246``, a
Metal2 ratio of 338 against 200, which the third round's diode did not
mend. The judge refused the ECO for the antenna (2 classes worse, 12
better), so ``make final`` went on with the routed chip unchanged, and the
chip of routing run 11 misses setup in func and bist by 0.405 ns at slow and
hold in shift and capture by 0.066 ns at fast on the flow's extraction.

The worst setup path of the routed chip, timed in func at slow on the
flow's extraction (capacitance scaled by 1.12), runs through the page
queue's read of the head page. Two weak gates drive long nets there, with
slews of 1.4 ns, and the capture clock arrives 0.31 ns before the launch
clock:

.. code-block:: text

   Startpoint: u_core/u_buffer/u_page_queue/read_high[4]$_DFF_PN0_
   Endpoint: u_core/u_buffer/u_page_queue/head_page[4]$_DFF_P_
   Fanout      Cap     Slew    Delay     Time   Description
                            2.793    2.793   clock network delay (propagated)
        3    0.033    0.186    0.454    3.247 v .../read_high[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        8    0.068    0.355    0.424    3.671 v .../fanout28285/X (sg13g2_buf_1)
        1    0.005    0.105    0.149    3.819 ^ .../_1490_/Y (sg13g2_nand2_1)
        7    0.122    0.621    0.539    4.358 v .../_1491_/Y (sg13g2_inv_1)
        1    0.109    1.426    1.409    5.767 ^ .../_1862_/Y (sg13g2_a22oi_1)
        1    0.036    0.791    1.071    6.837 v .../_1863_/Y (sg13g2_nand4_1)
        1    0.048    0.753    0.858    7.696 ^ .../_1864_/Y (sg13g2_nor4_2)
        1    0.076    1.402    1.459    9.155 v .../_1938_/Y (sg13g2_nand4_1)
                            2.484    9.428   clock network delay (propagated)
                           -0.651    8.763   library setup time
                                    -0.405   slack (VIOLATED)

.. image:: route_11.png
   :width: 400

The picture is the final chip's DEF, drawn by ``make routed-image``.
