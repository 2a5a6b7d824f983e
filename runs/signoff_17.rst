Sign-off run 17: routing run 14's chip
======================================

``make signoff-checks`` ran from 21:56 to 23:21 in the clone of routing run 14
(runs/route_14.rst), brought to commit 767b41d, on the chip that its
``make final`` built with the ECO that its judge accepted and the ECO's
antenna step. Commit 767b41d differs from the commit whose recipe built
the chip's last stages only in the README, the run records and the
antenna step's header comment, so no stage was entered again. The sign-off
run was ``signoff run signoff/blerx_chip.toml --record``, and the
project's checks followed it in the same recipe. The clone has no lock of
the specification's limits beside it, so the run's lock check had nothing
to compare (N/A). ``signoff run --only lock`` in the project's own
checkout, whose copy of the limits is the same, passed.

The run's checks as they ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 30 s
   PASS  bench        17 of 17 items passed, 38 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 162 s
   PASS  grid         11 of 11 items passed, 179 s
   PASS  parasitics   3 of 3 items passed, 183 s
   PASS  electrical   37 of 37 items passed, 189 s
   PASS  corners      18 of 18 items passed, 199 s
   PASS  slack        78 of 78 items passed, 214 s
   PASS  crossings    22 of 22 items passed, 243 s
   PASS  sdc          44 of 44 items passed, 276 s
   FAIL  clocks       28 of 32 items passed, 276 s
   PASS  exceptions   3 of 3 items passed, 276 s
   PASS  constrained  33 of 33 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  macros       11 of 11 items passed, 289 s
   PASS  gatesim      24 of 24 items passed, 586 s
   PASS  rtl          6 of 6 items passed, 669 s
   PASS  power        5 of 5 items passed, 673 s
   PASS  mutants      2 of 2 items passed, 690 s
   PASS  ir           2 of 2 items passed, 871 s
   PASS  routing      6 of 6 items passed, 1063 s
   PASS  lvs          24 of 24 items passed, 1618 s
   PASS  drc          3 of 3 items passed, 4466 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL blerx_chip (not signed off): 26 passed; failed: clocks; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The run ends in SIGNOFF FAIL on the clocks check alone. Two clock pins of
the packet buffer miss the clock-pin slew of 150 ps at the typical corner,
in each of the four modes:

.. code-block:: text

   u_core/u_buffer/update_page[1]$_DFF_P_/CLK   282 ps
   u_core/u_buffer/update_page[0]$_DFF_P_/CLK   210 ps

The clock tree hung these two registers on nets of level-8 buffers of the
register tree, ``clkbuf_8_162_0`` and ``clkbuf_8_168_0``, which stand
about 760 um away from them in y, while the other bits of ``update_page``
sit on leaf nets within about 100 um. The clock tree
stage's database already has this, so neither the repair nor the ECO made
it. No other clock pin is over 150 ps at typical. The mend is an ECO step
that puts a clock buffer beside each register clock pin over the bar, or
hangs it on the nearest leaf net, on the routed database; it was not made
here.

The goals of die area, macro area, the workload (40 packets in 41,466
cycles) and the largest latency (297 cycles against 300) pass, and only the
latency spread, which ``signoff/pending`` lists, is open:

.. code-block:: text

   fail bench_max_latency_spread: 59 (at most 1)

DRC ran all 863 of the kit's rules in 4,466 s with no marker, and LVS
passed. Setup is +0.076 ns at slow in func and bist and hold +0.089 ns at
fast, with 170,380 endpoints timed over the modes and corners. Both equal
the ECO's own extraction after its antenna step (routing run 14), and no
pin is over a slew, load or fanout limit. The run's figures, which
``--record`` wrote to ``runs/signoff.csv``:

.. code-block:: text

   bench_latency_cycles=280 bench_latency_spread=0 bench_workload_packets=40
   bench_workload_cycles=41466 synth_cells=70997 die_area_um2=7.479e+06
   core_area_um2=4.0116e+06 cell_area_um2=1.8147e+06 wire_length_um=5.7569e+06
   power_mw=209.27 period_ns=6.944 setup_slack_ns=0.076351 hold_slack_ns=0.089287
   timed_endpoints=170380 exceptions=29 excepted_endpoints=6876
   max_delays_ns=6.944 multicycles=3

Static IR drop at peak is 0.637% (7.6 mV) on VDD and 0.651% (7.8 mV) on
VSS. The mutant check left survivors 4, 103 and 106, as the bench of
commit 1b538e7 did.

The project's checks after the run:

=============================== ==========================================================
check                           result
=============================== ==========================================================
scan shift simulation           pass, 8 chains of 1,938 to 1,939 flops, 3,976 cycles
four-state reset simulation     pass
floorplan check                 pass
power at 1.25 times peak        pass, drop 9.54 mV on VDD and 9.49 mV on VSS (bar 24 mV),
                                current density at most 58.8% of the bar (a VSS Metal1 rail)
pinout                          pass
memory BIST on the final        pass, every macro clean and only L1B failing with its
netlist                         stuck cell
views                           built, every listed view present
=============================== ==========================================================

The recipe ends with an error, since the sign-off run failed. Every
project check after it passed.
