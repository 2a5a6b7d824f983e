Sign-off run 11: the release bars on release 1.0
================================================

``signoff run signoff/blerx_chip.toml --release`` ran alone on the release
build (routing run 8's clean clone, its ECO chip), with the checkout at
commit e9758e2 and runs/signoff.csv as sign-off run 10 wrote it. It started
at 16:03 and ended at 16:39 in SIGNOFF PASS: 30 checks passed, none failed,
and nothing was open.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  placement    3 of 3 items passed, 25 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 65 s
   PASS  bench        17 of 17 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  grid         11 of 11 items passed, 168 s
   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  electrical   37 of 37 items passed, 187 s
   PASS  corners      18 of 18 items passed, 196 s
   PASS  crossings    20 of 20 items passed, 201 s
   PASS  slack        78 of 78 items passed, 202 s
   PASS  macros       11 of 11 items passed, 272 s
   PASS  clocks       32 of 32 items passed, 296 s
   PASS  exceptions   3 of 3 items passed, 297 s
   PASS  constrained  33 of 33 items passed, 297 s
   PASS  sdc          44 of 44 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 306 s
   PASS  gatesim      24 of 24 items passed, 472 s
   PASS  mutants      2 of 2 items passed, 543 s
   PASS  power        5 of 5 items passed, 631 s
   PASS  rtl          6 of 6 items passed, 700 s
   PASS  ir           2 of 2 items passed, 886 s
   PASS  routing      6 of 6 items passed, 1060 s
   PASS  drc          3 of 3 items passed, 1730 s
   PASS  lvs          24 of 24 items passed, 2161 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS blerx_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Against sign-off run 10 on the same chip, a script compared every item of
the two reports. Apart from the folder in their texts, they differ in three
ways:

- lock ran (2 of 2 items), since the locked specification stood beside the
  clone this time. It found every locked file unchanged and included.
- record compared the run's 18 figures with runs/signoff.csv, and each
  equals its recorded value (setup +0.048331 ns, hold +0.089932 ns, power
  211.72 mW, 40 workload packets in 41,885 cycles).
- drc ran 591 of the kit's rules where run 10 ran 863. Under the release
  bars the command leaves the kit's extra rules out for a design of over
  10,000 cells, as its note says. Sign-off run 10 ran them on the same GDS
  and found no violation, so the chip has been checked against all 863.

The run took 36 minutes against 93 for run 10, most of the difference
being those extra rules (DRC 1730 s against 5589 s).

Notes of the run that say what was left out are those of run 10: black boxes
in DRC and LVS, the output pads' board pins held to their delay tables, the
RTL comparison with ``scan_en`` and ``test_mode`` low, a static drop without
the pads' current, power without glitches, and the surviving mutants 4, 11,
93, 103 and 106.
