Sign-off run 13: release 1.1's ECO chip
=======================================

``make signoff`` of commit 6b00e6d signed off the ECO chip of ECO aa_errors 4
in routing run 8's build folder, where release 1.0's chip and its final
database were up to date. It ran in two parts. ``make aa-final`` had built
the ECO chip from 03:07 to 04:12 (runs/aa_errors_4.rst), and ``make -o final
-o aa-final signoff`` then ran the recipe of ``make signoff`` alone: the
sign-off run ``signoff run signoff/blerx_chip_aa_errors.toml --record`` from
04:13, then the project's checks on the ECO chip. The same project checks
were also run by hand beside the sign-off run, from 04:27 to 04:34, with the
recipe's arguments, so that their results were known before the run ended;
there the power check failed at once, since the run had not yet written its
report. The sign-off run ended at 05:34 in SIGNOFF FAIL: 29 checks passed
and electrical failed.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  bench        17 of 17 items passed, 70 s
   PASS  antenna      1 of 1 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  grid         11 of 11 items passed, 179 s
   PASS  parasitics   3 of 3 items passed, 186 s
   FAIL  electrical   25 of 37 items passed, 191 s
   PASS  corners      18 of 18 items passed, 203 s
   PASS  slack        78 of 78 items passed, 213 s
   PASS  crossings    20 of 20 items passed, 276 s
   PASS  constrained  33 of 33 items passed, 277 s
   PASS  clocks       32 of 32 items passed, 277 s
   PASS  exceptions   3 of 3 items passed, 278 s
   PASS  sdc          44 of 44 items passed, 278 s
   PASS  frozen       7 of 7 items passed, 324 s
   PASS  coverage     3 of 3 items passed, 389 s
   PASS  macros       11 of 11 items passed, 405 s
   PASS  mutants      2 of 2 items passed, 410 s
   PASS  gatesim      24 of 24 items passed, 486 s
   PASS  power        5 of 5 items passed, 490 s
   PASS  rtl          6 of 6 items passed, 680 s
   PASS  ir           2 of 2 items passed, 733 s
   PASS  routing      6 of 6 items passed, 1014 s
   PASS  lvs          24 of 24 items passed, 1850 s
   PASS  drc          3 of 3 items passed, 4875 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL blerx_chip_aa_errors (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The one failing check is fanout. The four new flops joined the reset and
clock nets of the register table nearest to them, and three of those
nets went over the specification's eight loads in every mode and corner:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 3 pins over; worst u_core/fanout26527/X 11 (at most 8), clkbuf_2_0__f_u_core/_2433_/X 9 (at most 8)
   u_core/fanout26527/X                      8     11     -3 (VIOLATED)
   clkbuf_2_0__f_u_core/_2433_/X             8      9        (VIOLATED)
   clkbuf_2_1__f_u_core/_2432_/X             8      9        (VIOLATED)

The ECO's own check counts slew and load but not fanout, so its judge did
not see this. Commit ffffb2e makes the edit join only tree nets that drive
fewer than eight loads. Its edit, run on the same start, gave every chosen
net eight loads and the same estimates through the new cells (+1.163 ns
setup, +0.316 ns hold); it has not been routed or signed off yet, and
``signoff/pending`` holds the miss.

Every other check passed. The frozen check found release 1.0's ports,
placement, pins, pin order, outline and clock tree kept, with the 156
removed cells and the four new clock sinks that the configuration lists,
and the goals on its figures (236 cells added, 156 removed, none resized
or moved, 1,209 nets rerouted) held. Equivalence compared the ECO netlist
with the patched copy's synthesis, and the RTL comparison with the patched
RTL. Mutants left the same three survivors as release 1.0's bench (4, 103
and 106).

Time of each step
-----------------

============================================== ==================== ========
step                                           from                 minutes
============================================== ==================== ========
synthesis of the patched copy                  00:27, up to date    1.2
logic difference and edit                      03:07:28 to 03:09:01 1.5
route with antenna repair, fill, extraction    03:09 to 03:54       45
check of both corners, paths, judge            03:54 to 03:56       2.5
final report and GDS of the ECO chip           03:56 to 04:00       4
clock report                                   04:00 to 04:02       2
seal ring and fill                             04:02 to 04:13       10.5
sign-off run                                   04:13 to 05:34       81
project checks after the run                   05:34 to 05:45       11
============================================== ==================== ========

The steps of ``make signoff`` that build release 1.0's chip found it up to
date. From a clean clone they took 1 h 33 min to the routed base, 6 min for
its final report and GDS and 1 h 18 min for its ECO, by the timing of
commit c2eaa08's clean build. With this run's steps that makes about
5 h 35 min alone on this machine, over the five and a half hours aimed at;
release 1.0's route and its ECO, 2 h 51 min between them, bind.

The project's checks after the run all passed on the ECO chip: the scan
shift simulation (8 chains at their lags, no bit error), the four-state
reset simulation of the patched RTL, the floorplan check, ``make power``
(drop 9.15 mV on VDD and 8.63 mV on VSS at 1.25 times peak, current density
within its bar, the worst a VDD Metal1 rail at 72.1% of it), the pinout
check, the memory BIST on the ECO netlist (all twelve clean, the stuck cell
in L1B found alone) and the views. ``make signoff`` failed as a whole
because of the sign-off run's verdict.
