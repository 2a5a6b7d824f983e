Sign-off run 16: routing run 12's chip
======================================

``make signoff-checks`` ran from 10:54:55 to 12:50:42 in the clone of
routing run 12 (runs/route_12.rst), brought to commit bee98f7, on the chip
that its ``make final`` built with the ECO that its judge accepted. Commit
bee98f7 differs from the chip's commits only in the README, the documents
and the run records, so no stage was entered again. The sign-off run was
``signoff run signoff/blerx_chip.toml --record``, and the project's checks
followed it in the same recipe. Sign-off run 15 of the same chip, started
at 09:42 in the same clone, had been stopped before its DRC, LVS and goal
checks ended. Every check of it that had ended passed with the figures
below.

The run's checks as they ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  bench        17 of 17 items passed, 52 s
   PASS  structure    6 of 6 items passed, 63 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  grid         11 of 11 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  parasitics   3 of 3 items passed, 242 s
   PASS  electrical   37 of 37 items passed, 246 s
   PASS  corners      18 of 18 items passed, 265 s
   PASS  slack        78 of 78 items passed, 270 s
   PASS  crossings    22 of 22 items passed, 332 s
   PASS  coverage     3 of 3 items passed, 380 s
   PASS  macros       11 of 11 items passed, 496 s
   PASS  exceptions   3 of 3 items passed, 502 s
   PASS  constrained  33 of 33 items passed, 503 s
   PASS  clocks       32 of 32 items passed, 503 s
   PASS  sdc          44 of 44 items passed, 504 s
   PASS  power        5 of 5 items passed, 669 s
   PASS  gatesim      24 of 24 items passed, 968 s
   PASS  rtl          6 of 6 items passed, 1083 s
   PASS  mutants      2 of 2 items passed, 1207 s
   PASS  ir           2 of 2 items passed, 1230 s
   PASS  routing      6 of 6 items passed, 1670 s
   PASS  lvs          24 of 24 items passed, 2362 s
   PASS  drc          3 of 3 items passed, 6039 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        4 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN blerx_chip (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

This is the first sign-off of release 1.2's chip that ends in OPEN. The
only open items are the two latency goals of ``signoff/pending``, which
the stamp's window of 109 cycles misses by design:

.. code-block:: text

   fail bench_max_latency_cycles: 302 (at most 300)
   fail bench_max_latency_spread: 68 (at most 1)

The goals of die area, macro area and the workload (40 packets in 41,466
cycles) pass. The misses of sign-off run 14 are mended. Setup is +0.101 ns
at slow and hold +0.073 ns at fast, with 170,376 endpoints timed over the
modes and corners. Both equal the ECO's own extraction in routing run 12,
and no load is over its limit. The run's figures, which ``--record``
wrote to ``runs/signoff.csv``:

.. code-block:: text

   bench_latency_cycles=280 bench_latency_spread=36 bench_workload_packets=40
   bench_workload_cycles=41466 synth_cells=70893 die_area_um2=7.479e+06
   core_area_um2=4.0116e+06 cell_area_um2=1.8121e+06 wire_length_um=5.7181e+06
   power_mw=207.64 period_ns=6.944 setup_slack_ns=0.10086 hold_slack_ns=0.073288
   timed_endpoints=1.7038e+05 exceptions=29 excepted_endpoints=6868
   max_delays_ns=6.944 multicycles=3

The mutant check left survivors 4, 103 and 106, as in the bench of commit
d4c45e1. IR drop at the workload's peak is 0.651% on VDD (7.8 mV) and
0.600% on VSS (7.2 mV), against a bar of 1.6%. DRC counted no marker
outside the kit's black boxes and left out 801 markers inside them, where a
bond pad meets its I/O cell.

The project's checks after the run all passed:

=============================== ========================================
check                           result
=============================== ========================================
scan shift simulation           pass, 8 chains, every bit at its lag
                                (1,937 or 1,938 cycles)
four-state reset simulation     pass in func and test modes (Icarus
                                cannot elaborate three modules, which
                                Yosys elaborated in its place)
floorplan check                 pass, 64 pads, 15,507 scan flops, 429
                                clock gates, logic at 54.0% of the core
power integrity at 1.25 times   VDD 9.76 mV (0.813%), VSS 8.71 mV
the workload's peak (259.6 mW)  (0.726%) against 24 mV, current density
                                within its limits on both rails
pinout check                    pass, 64 pads
memory BIST on the final        pass, every macro clean and only L1B
netlist                         failing with its stuck cell
hand-off views                  built
=============================== ========================================

``signoff run --release`` was not run, since its bars allow nothing open.

What this chip does not have
----------------------------

After this run two faults of the lane were found by draws that the
committed runs do not make, and the RTL was mended for both (run records
search 2 and level 1). The chip signed off here has neither mend. It loses
packet 1326 of draw 6 of the bench's noise case, where the align fell on a
run of equal address bits, and it misframes packet 132 of draw 17 of the
level draws, where the locked estimate walked over the address. So this
chip is not the design of the tree, and the tree's RTL is not signed off.
