Rebuild 1: release 1.0's chip from a clean clone on a new machine
=================================================================

The machine that had built routing runs 7 and 8 was replaced, so nothing of
their build folders was left. ``make final aa-final`` ran in a fresh clone
of commit 938c1fd with an empty build folder from 13:21, with the flow and
the ECO at 8 threads. From 13:30 on, other work ran beside it (benches,
unit benches and from 15:44 routing runs 9 and 10), so the step times are
longer than alone. Commit 938c1fd differs from release 1.0's build inputs
only by release 1.1's ECO files, which ``make final`` does not read.

Every stage wrote the same database as routing run 8 (the flow's checksum of
each stage's database, first 20 digits), and the global route equals routing
run 7's, whose detailed route routing run 8 had matched:

.. code-block:: text

   stage                  seconds  peak MB  sha1 of the database
   1_synth                      3      258  03c560351b820a3ddecf  (run 8 equal)
   3_3_place_gp               207     1337  93eb15d61e857fa19777  (run 8 equal)
   4_1_cts                    263     1008  5081b2ba7fc677d03d8a  (run 8 equal)
   5_1_grt                   1360     2546  1fefc26676c4baedccf6  (run 7 equal)
   5_2_route                 5736     6710  298e157a2aecc8d9e753  (run 8 equal)
   6_1_fill                     1      346  9c871c64d79b28edaf00  (run 8 equal)

So ``make final`` rebuilds release 1.0's routed chip exactly from committed
files. The ECO on the routed extraction, the last stage of ``make final``,
then ran from about 15:50 to 17:15. Its judge found 10 classes better and
none worse, and its check after routing gave the figures of routing run 8's
ECO (runs/route_8.rst):

========================= ========== ==========
figure of the ECO's check slow       fast
========================= ========== ==========
setup, func and bist      +0.048 ns  +2.493 ns
setup, shift and capture  +0.508 ns  +2.915 ns
recovery, func and bist   +0.549 ns  +2.097 ns
hold, every mode          +0.132 ns  +0.090 ns
antenna violations        0          0
========================= ========== ==========

The slew and load counts (13) are the output pads' own pins into the board,
as in routing run 8. The ECO aa_errors with the fanout fix of commit
ffffb2e (``make aa-final``) started after it.
