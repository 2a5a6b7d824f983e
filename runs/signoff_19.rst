Sign-off run 19: routing run 17's chip (release 1.4)
====================================================

``make signoff-checks`` ran from 00:54 to 02:36 in the clone of routing
run 17 (runs/route_17.rst), at commit 1e62346, on the chip that its
``make final`` built with the ECO that its judges accepted. The commits
after 1e62346 that this record comes with change only run records and the
README. The sign-off run was ``signoff run signoff/blerx_chip.toml
--record``, and the project's checks followed it in the same recipe. The
lock of the specification's limits was beside the clone, and the run's
lock check compared it.

The run's checks as they ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  bench        17 of 17 items passed, 44 s
   PASS  structure    6 of 6 items passed, 53 s
   PASS  antenna      1 of 1 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  grid         11 of 11 items passed, 200 s
   PASS  parasitics   3 of 3 items passed, 215 s
   PASS  electrical   37 of 37 items passed, 220 s
   PASS  corners      18 of 18 items passed, 226 s
   PASS  slack        78 of 78 items passed, 239 s
   PASS  crossings    22 of 22 items passed, 316 s
   PASS  macros       11 of 11 items passed, 323 s
   PASS  clocks       32 of 32 items passed, 325 s
   PASS  sdc          44 of 44 items passed, 326 s
   PASS  exceptions   3 of 3 items passed, 326 s
   PASS  constrained  33 of 33 items passed, 327 s
   PASS  coverage     3 of 3 items passed, 398 s
   PASS  power        5 of 5 items passed, 848 s
   PASS  gatesim      24 of 24 items passed, 853 s
   PASS  rtl          6 of 6 items passed, 854 s
   PASS  mutants      2 of 2 items passed, 913 s
   PASS  ir           2 of 2 items passed, 1090 s
   PASS  routing      6 of 6 items passed, 1189 s
   PASS  lvs          24 of 24 items passed, 2393 s
   PASS  drc          3 of 3 items passed, 5408 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        5 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN blerx_chip (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The sign-off run ends in SIGNOFF OPEN: none of its checks fails, and the
goals are open on the latency spread alone, which ``signoff/pending``
lists:

.. code-block:: text

   fail bench_max_latency_spread: 63 (at most 1)

The goals of die area, macro area, the workload (40 packets in 41,466
cycles) and the largest latency (300 cycles against 300) pass.

The clocks check passes in every mode. Its clock-pin slew at the typical
corner, the same in func, bist, shift and capture:

.. code-block:: text

   slew/func/typ_1p20V_25C: 104.94 ps (at most 150), u_core/pair_data[18]$_SDFF_PN0_/CLK; 0 of 15516 pins over

The ECO's clock-pin slew step read 107 ps at the same pin on the routed
base's extraction. The port skew of core_clk is 0.260 ns at slow in func
and bist (at most 0.5) and 0.789 ns in shift and capture (at most 1.2).

DRC ran all 863 of the kit's rules in 5,408 s with no marker, and LVS
passed. Setup is +0.149 ns at slow in func and bist and hold +0.092 ns at
fast, with 170,480 endpoints timed over the modes and corners; both equal
the ECO's check on its own extraction. No pin is over a slew, load or
fanout limit. The run's figures, which ``--record`` wrote to
``runs/signoff.csv``:

.. code-block:: text

   bench_latency_cycles=280 bench_latency_spread=36 bench_workload_packets=40
   bench_workload_cycles=41466 synth_cells=71830 die_area_um2=7.479e+06
   core_area_um2=4.0116e+06 cell_area_um2=1.8219e+06 wire_length_um=5.6888e+06
   power_mw=208.62 period_ns=6.944 setup_slack_ns=0.1487 hold_slack_ns=0.091524
   timed_endpoints=1.7048e+05 exceptions=29 excepted_endpoints=6888
   max_delays_ns=6.944 multicycles=3

Static IR drop at peak is 0.662% (7.95 mV) on VDD and 0.673% (8.08 mV) on
VSS, against 1.6%. The mutant check passed with 29 of 30 and 18 of 20
caught, and left survivors 4 (``even_x[3]`` of the CORDIC inverted), 104
(``input_valid`` of lane 2 stuck at 0) and 108 (the ring's
``acknowledge_toggle`` never reset).

The project's checks after the run
----------------------------------

=============================== ==========================================================
check                           result
=============================== ==========================================================
scan shift simulation           pass, 8 chains of 1,939 to 1,940 flops, 3,978 cycles
four-state reset simulation     pass
floorplan check                 pass
power at 1.25 times peak        FAIL: drop passes (9.92 mV on VDD and 9.83 mV on VSS, bar
                                24 mV), current density fails on one VSS Metal1 rail,
                                117.6% of the bar
pinout                          pass
memory BIST on the final        pass, every macro clean and only L1B failing with its
netlist                         stuck cell
views                           built, every listed view present
=============================== ==========================================================

The recipe ended with exit 2, from the power check. Its current-density
table (``scripts/current_density.py``, at 1.25 times the workload's peak
against 70% of the technology LEF's DC limit):

.. code-block:: text

   VDD   Metal1 rail   4080   0.5419   0.700    77.4  mA/um, 858.090 to 952.470 at y 918.540, 18 cells drawing 358.6 uA
   VSS   Metal1 rail   4361   0.8232   0.700   117.6  mA/um, 708.090 to 802.470 at y 922.320, 31 cells drawing 708.6 uA, 362.2 uA at one end, 0.44 um
   FAIL VSS Metal1 rail 0.823 mA/um over 0.700 at 708.090 to 802.470 at y 922.320

Every other layer and via stays under 20% of its bar. The failing span is
the VSS rail at y 922.32 um between two rail feeds 94 um apart. On it
stand eight sg13g2_buf_16 of the register tree's eighth level
(``clkbuf_8_0_0`` to ``clkbuf_8_3_0`` and ``clkbuf_8_12_0`` to
``clkbuf_8_15_0`` of ``clkbuf_root_net_regs``), in the two rows that share
the rail, each drawing 84 to 117 uA at peak, and a leaf buffer and a load
buffer of the same size beside them. The tree builder placed them there;
in routing run 16's chip of release 1.3 the worst rail stood at 67% of the
bar. The rail is at 82% of the LEF's own limit. Sign-off's IR check, which
judges drop and not current density, passed, and its worst VSS point is
the same cluster (``clkbuf_8_0_0_clkbuf_root_net_regs``).

What this run does not show
---------------------------

The failing rail is not mended. A mend is an ECO that spreads those
buffers over more rows, or feeds the rail between its two feeds, and then
a sign-off of its own; neither was run.
