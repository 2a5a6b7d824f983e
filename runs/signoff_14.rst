Sign-off run 14: release 1.2's routed chip
==========================================

``make signoff`` in a fresh clone, with an empty build folder, built
release 1.2's chip (routing run 11, runs/route_11.rst) and started the
sign-off run ``signoff run signoff/blerx_chip.toml --record`` at 01:35:53
on commit 98ac4cb. The ECO of ``make final`` had been refused by its judge
for one antenna violation, so the chip signed off is the routed chip of
routing run 11 without it. The project's checks after the run were also
run by hand beside it, from 01:36 to 01:44, with the recipe's arguments.

The run's checks as they ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  placement    3 of 3 items passed, 43 s
   OPEN  bench        16 of 17 items passed, 53 s
   OPEN  coverage     1 of 2 items passed, 68 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 120 s
   OPEN  mutants      0 of 1 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  grid         11 of 11 items passed, 236 s
   PASS  parasitics   3 of 3 items passed, 261 s
   FAIL  electrical   33 of 37 items passed, 289 s
   PASS  corners      18 of 18 items passed, 326 s
   FAIL  slack        68 of 78 items passed, 336 s
   PASS  crossings    22 of 22 items passed, 377 s
   PASS  exceptions   3 of 3 items passed, 424 s
   PASS  clocks       32 of 32 items passed, 424 s
   PASS  constrained  33 of 33 items passed, 424 s
   PASS  sdc          44 of 44 items passed, 495 s
   PASS  macros       11 of 11 items passed, 572 s
   OPEN  gatesim      22 of 24 items passed, 921 s
   PASS  power        5 of 5 items passed, 955 s
   PASS  rtl          6 of 6 items passed, 1041 s
   PASS  ir           2 of 2 items passed, 1323 s
   PASS  routing      6 of 6 items passed, 1665 s
   PASS  lvs          24 of 24 items passed, 2405 s

The open checks are the latency run's rows of ``signoff/pending``: the
bench's latency run, coverage and mutants, which need every run to pass, and
the latency run on the synthesised and the final netlist. Every other run
passes on both netlists.

The failing items are those that the refused ECO had mended:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.40529 ns (at least 0),
        u_core/u_buffer/u_page_queue/read_high[4]$_DFF_PN0_/Q to
        u_core/u_buffer/u_page_queue/head_page[4]$_DFF_P_/D; 3 of 33209 endpoints miss, by 0.6841 ns in all
   fail hold/func/slow_1p08V_125C: -0.030637 ns (at least 0),
        u_core/u_buffer/g_macro[0].u_sram/read_data[8]$_DFF_P_/Q to
        u_core/u_output.word[12]$_DFF_P_/SCD; 2 of 33083 endpoints miss, by 0.04792 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.066425 ns (at least 0),
        scan_en to u_core/u_transform/zero_word[0][23]$_DFF_P_/SCE; 4 of 49078 endpoints miss, by 0.1414 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/_3823_/Y 302.8 fF (at most 300)

Setup misses the same way in bist. Hold misses the same way at slow in
every mode, and at typical (-0.027 ns) and fast in shift and capture, where
the rows for ``scan_en``'s hold stood in ``signoff/pending``. The load
misses the same way in every mode. The setup path is the one in routing run
11's record, and the ECO's check had all four at the same figures before its
repair. After its repair, on its own extraction, setup read -0.394 ns, hold
+0.108 ns at slow and +0.073 ns at fast, and the inverter was buffered.

``signoff/pending`` now lists these misses with their figures, and the rows
for ``scan_en``'s hold carry this run's figures. They were added after the
run, which judged without them.

The project's checks, run by hand on the final chip beside the run:

=============================== ========================================
check                           result
=============================== ========================================
scan shift simulation           pass, 8 chains of 1,937 to 1,938 flops
four-state reset simulation     pass
floorplan check                 pass
pinout check                    pass, 64 pads
memory BIST on the routed       pass, every macro clean and only L1B
netlist                         failing with its stuck cell
hand-off views                  built
=============================== ========================================

The drc check had not ended when this record was written, and the run's
verdict, its figures and ``make power`` after it are not recorded here.
