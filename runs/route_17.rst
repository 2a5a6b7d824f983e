Routing run 17: release 1.4
===========================

``make -f flow/flow.mk cts`` and then ``make -f flow/flow.mk route`` ran
in the clone of routing run 16 at commit f383683 (whose RTL and flow are
those of commit f16ae4a), with the flow at its pinned thread counts. Only
``rtl/demod_lane.sv`` differs from routing run 16's sources, so every stage
from synthesis on ran again. The first session stopped the run in the
detailed route, so that it could end between runs. The next session, at
commit 1e62346 (which differs only in the run records and the README),
ran ``make -f flow/flow.mk route`` again from the saved global route and
then ``make -f flow/flow.mk final``.

Figures read from the stage reports:

.. code-block:: text

   clock tree, slow:   setup 0.000 ns (TNS 0.000), hold +0.230 ns
   clock tree, fast:   hold +0.097 ns
   clock tree:         1,348 hold buffers, 20,113 clock tree pins
   global route:       total overflow 0, wire length 7,399,612 um
   [INFO FLW-0100] after fanout repair, flow slow: setup 0.134 ns (TNS 0.00), hold 0.165 ns (TNS 0.00)
   [INFO FLW-0100] after fanout repair, flow fast: setup 2.026 ns (TNS 0.00), hold 0.098 ns (TNS 0.00)
   [INFO FLW-0104] Repair on global-route parasitics added 1471 cells, 458 buffers and 1013 delay cells in 1007 s.

The global route took 1,431 s. On global-route parasitics release 1.4 meets
setup at the slow corner (+0.134 ns, against +0.122 ns for release 1.3 in
routing run 15) and hold at the fast corner (+0.098 ns). The repair left 13
slew and 15 load misses, which the ECO on the routed chip's extraction
mends in the stages that follow. The detailed route, the ECO with its
clock-pin slew step, and the sign-off are still to run.

Detailed route and ECO
----------------------

The detailed route and its antenna rounds took 3,376 s at eight threads.
The global route's check found 26 antenna violations, the first round left
1 and the second none. The route ended with no violation, 5,671,468 um of
wire and 662,779 vias.

The ECO read the routed base's extraction. Its clock-pin slew step found
no register or macro clock pin over 130 ps at typical (the worst
``pair_data[18]`` at 107 ps) and wrote no mend. Its repair, from the base's
figures to its own estimate:

.. code-block:: text

   [INFO FLW-0130] before, slow: setup -0.086 ns (TNS -0.28), hold 0.077 ns (TNS 0.00)
   [INFO FLW-0130] before, fast: setup 2.044 ns (TNS 0.00), hold 0.039 ns (TNS 0.00)
   [INFO FLW-0131] before: 13 slew and 23 load misses
   [INFO FLW-0218] Clock-pin slew: 0 pins moved, 0 drivers resized, 0 buffers added.
   [INFO FLW-0163] 10 slow stages on 46 paths buffered.
   [INFO FLW-0158] 0 tie nets split in two at their loads and 22 drivers buffered for slew and load.
   [INFO FLW-0130] flow setup round 2, estimated, slow: setup 0.112 ns (TNS 0.00), hold 0.195 ns (TNS 0.00)
   [INFO FLW-0131] flow setup round 2, estimated: 13 slew and 13 load misses

Both judges passed it (14 classes better and none worse). Its route put
58,779 of 59,816 decap cells back and needed two antenna rounds (8 nets,
then 3), and the check after it found no antenna. The check on the ECO
chip's own extraction, one corner a session, with every mode:

.. code-block:: text

   class                         slow       fast       typical
   setup, func and bist      +0.149 ns  +2.554 ns  +2.240 ns
   setup, shift and capture  +0.405 ns  +2.480 ns  +1.764 ns
   hold, every mode          +0.190 ns  +0.092 ns  +0.129 ns
   clock-pin slew margin     +8.5 ps    +67.3 ps   +45.1 ps (to 150 ps)
   antenna violations        0

The ECO's own checks count 13 slew and 13 load misses after it, against
13 and 23 before; sign-off's electrical check judges the chip against the
specification's limits. The stock final report ended at 23:06, the ECO
ran from then to 00:30, and the ECO chip's final report, its GDS, the
clock report and the seal ring and fill followed; ``make final`` ended with exit 0 at 00:53.
The picture is ``runs/route_17.png`` (``make -f flow/flow.mk
routed-image``).

.. image:: route_17.png
