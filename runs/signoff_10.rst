Sign-off run 10: release 1.0 (routing run 8 with its ECO)
=========================================================

``make signoff`` in a clean clone (runs/route_8.rst) ran ``signoff run
signoff/blerx_chip.toml --record`` on the ECO chip from 13:58 to 15:32,
with the checkout at commit 3786c87 and nothing pending, then the project's
checks. It ended in SIGNOFF PASS: 28 checks passed, none failed.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  placement    3 of 3 items passed, 37 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  bench        17 of 17 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  crossings    20 of 20 items passed, 355 s
   PASS  grid         11 of 11 items passed, 376 s
   PASS  parasitics   3 of 3 items passed, 421 s
   PASS  electrical   37 of 37 items passed, 425 s
   PASS  corners      18 of 18 items passed, 436 s
   PASS  slack        78 of 78 items passed, 438 s
   PASS  exceptions   3 of 3 items passed, 714 s
   PASS  clocks       32 of 32 items passed, 715 s
   PASS  sdc          44 of 44 items passed, 715 s
   PASS  constrained  33 of 33 items passed, 715 s
   PASS  macros       11 of 11 items passed, 748 s
   PASS  gatesim      24 of 24 items passed, 924 s
   PASS  power        5 of 5 items passed, 926 s
   PASS  rtl          6 of 6 items passed, 997 s
   PASS  mutants      2 of 2 items passed, 1014 s
   PASS  ir           2 of 2 items passed, 1203 s
   PASS  routing      6 of 6 items passed, 1369 s
   PASS  lvs          24 of 24 items passed, 2462 s
   PASS  drc          3 of 3 items passed, 5589 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS blerx_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

lock, whose line is left out above, was not applicable, since no locked
limits stood beside the clone, so it compared nothing. The configuration
includes the project's copy of the specification's limits. record wrote
the run's 18 figures to runs/signoff.csv (committed from this run) and
compared nothing.

Every item's text in its report equals that of sign-off run 9 on the same
chip in routing run 7's folder (a script compared the two reports' items:
none differ), so the comparison in runs/signoff_9.rst with sign-off run 8
holds for this run:

=============================== ============================ ============================
item                            sign-off run 8 (routing      this run (release 1.0)
                                run 7, before the ECO)
=============================== ============================ ============================
setup, func and bist, slow      -0.185 ns, 5 endpoints       +0.048 ns
hold                            +0.026 ns at fast            +0.090 ns at fast
slew, load, fanout              1 slew pin, 2 load pins      met
DRC, LVS                        clean                        clean
mutants                         error in the run             pass
verdict                         SIGNOFF FAIL                 SIGNOFF PASS
=============================== ============================ ============================

The project's checks after it all passed, and ``make signoff`` ended at
15:42 with status 0 (5 h 48 min from the clone's first stage):

.. code-block:: text

   SCAN PASS 8 chains, 3908 cycles
   RESET X CHECK PASS
   CHECK FLOORPLAN PASS
   VDD drop 9.32 mV (0.777%) pass, worst pin decap_10540 at (1044.73, 1002.30); mean 6.81 mV
   VSS drop 8.81 mV (0.734%) pass, worst pin clkbuf_8_105_0_clkbuf_root_net_regs at (1190.64, 1821.57); mean 6.53 mV
     VDD   Metal1 rail         4062    0.5067    0.700    72.4  mA/um
     CURRENT DENSITY PASS in 47 s   (VDD)
     CURRENT DENSITY PASS in 53 s   (VSS)
   POWER INTEGRITY PASS in 168 s
   CHECK PINOUT PASS
   bist_gate: PASS, every macro passes clean and only L1B fails with its stuck cell

The views were built: the sealed and filled GDS, the LEF abstract, the
netlists with and without physical cells, the Liberty model and SPEF of
each corner and the SDC of each mode. The drop pictures in the floorplan
document are this run's.

.. image:: route_8.png
   :width: 400
