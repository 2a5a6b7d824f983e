Routing run 10: release 1.2's RTL, global route stopped by GRT-0183
===================================================================

``make final`` ran in a fresh clone of commit 5f204c7, which holds release
1.2's RTL, with an empty build folder from 16:42 and the flow at 8 threads,
beside the clean rebuild of release 1.0 (runs/rebuild_1.rst) and CI runs.

.. code-block:: text

   stage                  seconds  peak MB  sha1 of the database
   1_synth                      2      263  16d49e11604018e7a7e4
   3_3_place_gp               399     1274  10f792c728d495b63191
   4_1_cts                    581     1060  cd70d00616c1f843d576

After the clock tree (``4_cts_units.rpt``) the worst setup slack was -0.038
ns at slow, from ``scan_en`` to a scan enable pin of the ring, and the tree's
repair added 1,432 cells (1,427 delay cells). The flow's repair on the
global route then ended at setup -0.422 ns (TNS -14.80 ns) at slow and hold
+0.043 ns at fast. Its shift round took the setup of the flow mode from
+0.138 to -0.603 ns, and the setup repair behind it recovered only part.
Routing run 9 had ended at +0.153 ns with the same rounds.

The antenna repair's third reroute then stopped the router, 43 minutes into
the stage:

.. code-block:: text

   [INFO GRT-0015] Inserted 2 diodes.
   [ERROR GRT-0183] Net clknet_0_u_core\/_2450_: heap underflow during 3D maze routing.
   Error: global_route.tcl, 121 GRT-0183

This is a fault of the global router in its reroute after antenna repair,
reported to OpenROAD on another SG13G2 design (OpenROAD issue 10273). The
net is a root net of the clock tree, which carries the tree's double-spacing
rule. ``flow/pre_global_route.tcl`` now takes the non-default rules off the
clock nets (878 nets) before the global route, and the stage was started
again on the same clock-tree database at 17:59.

The rerun's antenna repair ended with no violation and no router fault, in
four rounds. Its timing repair ended worse than the first attempt:

============================================ =============== ===============
flow mode, slow, after                       first attempt   rerun
============================================ =============== ===============
setup repair behind hold                     +0.138 ns       +0.149 ns
shift round                                  -0.603 ns       -0.983 ns
setup repair behind shift                    -0.422 ns       -0.954 ns
fanout repair, the stage's end               -0.422 ns       -0.917 ns
                                             (TNS -14.80)    (TNS -128.77)
hold at fast, the stage's end                +0.043 ns       +0.056 ns
============================================ =============== ===============

In both, the shift round (one setup and two hold rounds in shift mode) takes
the flow mode's setup below zero, and the setup repair after it does not
win it back. In the rerun that repair saw a worst slack of +0.103 ns and
then +0.164 ns (``u_core/u_adc.u_write/entries`` endpoints) and ended with
"No setup violations found", while the flow's report after it read
-0.954 ns. The worst path is therefore of a kind that ``repair_timing``
leaves alone, such as a clock gate's enable check. ``scan_en`` reaches the
test enable of every clock gate, and since the flow now repairs hold from
``scan_en`` (scan enable run 1), the shift round's hold repair can add delay
behind it against the flow constraint of an input delay of 0 at 6.944 ns.
That is the likely cause, and it was not confirmed from the paths. Detailed routing
was stopped at its start, since the global route missed setup by 0.92 ns,
and nothing of this run has been signed off. The flow constraint of
``scan_en`` and the order of the shift round are the next work.

The cause, read from the paths
------------------------------

The worst paths of the rerun's ``5_1_grt.odb``, timed in the flow's
constraints on its global route, were not clock gates. They ran from
``scan_en`` to the ``SCE`` pins of the ADC FIFO's entries, which are clocked
by ``adc_clk`` in the flow mode and so fell under the 6.944 ns crossing bound
from ``core_clk`` to ``adc_clk``, with clock latency ignored. Three delay
cells of the ``scan_en`` hold repair stood on their branch:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_core/u_adc.u_write/entries[270]$_DFF_P_ (clocked by adc_clk)
   Path Group: path delay
     1.095  pad_scan_en/p2c
     2.455  u_core/hold34513/X (sg13g2_dlygate4sd3_1)
     3.282  u_core/hold38475/X (sg13g2_dlygate4sd3_1)
     4.607  u_core/hold37339/X (sg13g2_dlygate4sd3_1)
     7.435  u_core/u_adc.u_write/entries[270]$_DFF_P_/SCE
     6.518  data required time (max_delay 6.944, library setup 0.426)
    -0.918  slack (VIOLATED)

These endpoints are timed for the flow's setup only under the bound, which
``repair_timing`` did not take up. The next worst, -0.394 ns, ran from
``scan_en`` to the ``out_clk`` toggle, a falling-edge flop, which the flow
gave 3.472 ns where the tester leaves 4 ns in shift and capture. The shift
round's hold repair, timed against that 4 ns, took the flow's half period.

The flow constraints now give ``scan_en`` a ``-max`` of -0.528 ns, so that
the falling-edge flops get the tester's 4 ns, and cut its paths to
``adc_clk`` and ``ring_clk``, since it changes only in the test modes (timing constraints document,
Modes). Timed so, the same ``5_1_grt.odb`` reads
setup +0.080 ns, TNS 0.

Global route with the new constraints
-------------------------------------

As a trial, the global-route stage was run once more on this run's clock
tree database, with the ``scan_en`` lines of ``4_cts.sdc`` edited to the new
constraints and the flow at 4 threads (33 min). Its repair, in the hook's
order:

============================================ =========================
flow mode, after                             slow setup, fast hold
============================================ =========================
the stage's start                            -1.276 ns, -0.257 ns
repair_design                                -0.732 ns, -0.257 ns
flow repair                                  +0.063 ns, -0.005 ns
setup repair behind hold                     +0.136 ns, -0.005 ns
shift round                                  +0.136 ns, -0.005 ns
capture round                                +0.136 ns, -0.005 ns
fanout repair, the stage's end               +0.136 ns, +0.023 ns
============================================ =========================

Shift and capture read +0.322 ns of setup at slow and -0.005 ns of hold at
fast before their rounds. The repair added 1,428 cells (1,134 delay cells),
antenna repair placed 285 diodes and ended with no violation, and the global
route had no overflow (Metal2 37%, Metal3 38%). The trial was not routed
further, since routing run 11 builds the chip from a clean clone with the
new constraints.
