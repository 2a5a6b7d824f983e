Routing run 17: release 1.4 to the global route
===============================================

``make -f flow/flow.mk cts`` and then ``make -f flow/flow.mk route`` ran
in the clone of routing run 16 at commit f383683 (whose RTL and flow are
those of commit f16ae4a), with the flow at its pinned thread counts. Only
``rtl/demod_lane.sv`` differs from routing run 16's sources, so every stage
from synthesis on ran again. The run was stopped in the detailed route, so
the session could end between runs, and no routed database exists.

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
