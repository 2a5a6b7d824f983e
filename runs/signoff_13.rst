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
recipe's arguments, so that their results were known before the run ended.
@VERDICT@

.. code-block:: text

@CHECKS@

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
synthesis of the patched copy                  up to date (00:27)   1
logic difference and edit                      03:07:28 to 03:09:01 1.5
route with antenna repair, fill, extraction    03:09 to 03:54       45
check of both corners, paths, judge            03:54 to 03:56       2.5
final report and GDS of the ECO chip           03:56 to 04:00       4
clock report                                   04:00 to 04:02       2
seal ring and fill                             04:02 to 04:13       10.5
sign-off run                                   04:13 to @END@       @RUNMIN@
project checks                                 @CHECKTIMES@
============================================== ==================== ========

The steps of ``make signoff`` that build release 1.0's chip found it up to
date. From a clean clone they took 1 h 33 min to the routed base, 6 min for
its final report and GDS and 1 h 18 min for its ECO, by the timing of
commit c2eaa08's clean build. With this run's steps that makes about
@TOTAL@ alone on this machine, over the five and a half hours aimed at;
release 1.0's route and its ECO, 2 h 51 min between them, bind.
