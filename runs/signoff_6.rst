Sign-off run 6: routing run 5, the clock gate connected
========================================================

``make signoff`` ran in a clean clone at commit dcda6f3 on routing run 5's
chip. Its sign-off run was stopped during the DRC check, after every other
check had finished, because routing run 6 (the fitted wire RC) had by then
reached its own sign-off and the machine was needed for it. The run
therefore wrote no report.json and no runs/signoff.csv, the project's
checks after the run did not start, and this chip's DRC was not judged.
What follows is read from the run's console lines.

The clock gate that routing run 4 left open is connected, and every class
that it had failed now passes on its items: structure, crossings,
constrained, equivalence with the synthesised netlist, the RTL comparison,
the gate-level bench (workload, hold and the rest), power and drop. Each of
them was reported FAIL only because the pending row written for routing
run 4 found nothing to excuse; those rows are removed.

=============================== ============================ ============================
item                            sign-off run 5 (routing      this run (routing run 5)
                                run 4)
=============================== ============================ ============================
structure, crossings,           fail (23 unclocked flops)    pass on every item
constrained, equiv, rtl
gatesim                         workload and hold fail       24 of 24 runs pass
power, ir                       not measured                 pass on every item
setup, func and bist, slow      -1.261 ns, 297 endpoints     -1.177 ns, 151 endpoints
                                                             (TNS -41.5 ns)
hold, shift and capture, fast   -0.041 ns                    -0.066 ns (1 endpoint)
hold, func and bist, fast       -0.009 ns                    met
clock-pin slew, typical         224 ps on 5 pins             260 ps on 7 pins
slew misses, slow               189 pins                     213 pins
load misses, slow               121 pins                     123 pins
fanout misses                   22 pins                      22 pins
antenna, routing, LVS, grid,    pass                         pass
macros, bench, coverage,
mutants
DRC                             not judged (unsealed GDS)    not run (stopped)
=============================== ============================ ============================

The remaining misses are the ones of routing run 4, with the same causes:
the filter's select drives a long Metal5 net from an ``sg13g2_o21ai_1`` at
3.41 ns of slew, the ``aa_address`` table outputs drive 480 fF, 22 clock
buffers behind clock gates drive 16 flops, and lane 2's collar input flop
sits at the end of a 1.5 mm inner net of the clock tree. Routing run 6
carries the fixes of all four (RC fit 1 and the clock tree hook).
