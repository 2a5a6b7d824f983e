Sign-off run 18: routing run 16's chip
======================================

``make signoff-checks`` ran from 07:37 to 09:03 in the clone of routing
run 16 (runs/route_16.rst), at commit 605d534, on the chip that its
``make final`` built with the ECO that its judges accepted, the ECO's
clock-pin slew step among them. Commit 605d534 differs from commit
46158d8, whose files built the chip's stages from the global route on,
only in the run records, so no stage was entered again. The sign-off run
was ``signoff run signoff/blerx_chip.toml --record``, and the project's
checks followed it in the same recipe. The lock of the specification's
limits was beside the clone, and the run's lock check compared it.

The run's checks as they ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  placement    3 of 3 items passed, 30 s
   PASS  bench        17 of 17 items passed, 42 s
   PASS  structure    6 of 6 items passed, 45 s
   PASS  antenna      1 of 1 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  grid         11 of 11 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 167 s
   PASS  electrical   37 of 37 items passed, 172 s
   PASS  corners      18 of 18 items passed, 175 s
   PASS  slack        78 of 78 items passed, 186 s
   PASS  crossings    22 of 22 items passed, 208 s
   PASS  constrained  33 of 33 items passed, 258 s
   PASS  clocks       32 of 32 items passed, 258 s
   PASS  sdc          44 of 44 items passed, 259 s
   PASS  exceptions   3 of 3 items passed, 259 s
   PASS  coverage     3 of 3 items passed, 310 s
   PASS  macros       11 of 11 items passed, 420 s
   PASS  gatesim      24 of 24 items passed, 542 s
   PASS  rtl          6 of 6 items passed, 591 s
   PASS  power        5 of 5 items passed, 603 s
   PASS  mutants      2 of 2 items passed, 663 s
   PASS  ir           2 of 2 items passed, 799 s
   PASS  routing      6 of 6 items passed, 946 s
   PASS  lvs          24 of 24 items passed, 1795 s
   PASS  drc          3 of 3 items passed, 4421 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN blerx_chip (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The run ends in SIGNOFF OPEN: no check fails, and the goals are open on
the latency spread alone, which ``signoff/pending`` lists:

.. code-block:: text

   fail bench_max_latency_spread: 59 (at most 1)

The goals of die area, macro area, the workload (40 packets in 41,466
cycles) and the largest latency (297 cycles against 300) pass.

The clocks check passes in every mode. Its clock-pin slew at the typical
corner, the same in func, bist, shift and capture:

.. code-block:: text

   slew/func/typ_1p20V_25C: 127.53 ps (at most 150), u_core/pair_data[4]$_SDFF_PN0_/CLK; 0 of 15510 pins over

This is the figure that the ECO's check read on its own extraction
(128 ps, routing run 16). The skew between the registers of each port is
within its limit in every mode and corner; the largest, 1.025 ns against
1.2 ns, is core_clk in shift and capture at slow.

DRC ran all 863 of the kit's rules in 4,421 s with no marker, and LVS
passed. Setup is +0.147 ns at slow in func and bist and hold +0.089 ns at
fast, with 170,412 endpoints timed over the modes and corners; both equal
the ECO's own extraction. No pin is over a slew, load or fanout limit.
The run's figures, which ``--record`` wrote to ``runs/signoff.csv``:

.. code-block:: text

   bench_latency_cycles=280 bench_latency_spread=0 bench_workload_packets=40
   bench_workload_cycles=41466 synth_cells=71645 die_area_um2=7.479e+06
   core_area_um2=4.0116e+06 cell_area_um2=1.8177e+06 wire_length_um=5.7225e+06
   power_mw=208.72 period_ns=6.944 setup_slack_ns=0.14685 hold_slack_ns=0.088933
   timed_endpoints=1.7041e+05 exceptions=29 excepted_endpoints=6880
   max_delays_ns=6.944 multicycles=3

Static IR drop at peak is 0.644% (7.7 mV) on VDD and 0.608% (7.3 mV) on
VSS, against 1.6%. The mutant check passed and left survivors 4
(``even_x[3]`` of the CORDIC inverted), 104 (``input_valid`` of lane 2
stuck at 0) and 107 (the ring's ``acknowledge_toggle`` never reset).

The project's checks after the run:

=============================== ==========================================================
check                           result
=============================== ==========================================================
scan shift simulation           pass, 8 chains of 1,938 to 1,939 flops, 3,976 cycles
four-state reset simulation     pass
floorplan check                 pass
power at 1.25 times peak        pass, drop 9.62 mV on VDD and 8.80 mV on VSS (bar 24 mV),
                                current density at most 67.0% of the bar (a VDD Metal1 rail)
pinout                          pass
memory BIST on the final        pass, every macro clean and only L1B failing with its
netlist                         stuck cell
views                           built, every listed view present
=============================== ==========================================================

The recipe ended with exit 0.
