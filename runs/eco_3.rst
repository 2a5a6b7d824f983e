ECO 3: repair on routing run 6's extraction
===========================================

``make eco`` ran in a copy of routing run 6's final databases, with sign-off
run 7's SPEFs of the slow and fast corners as its parasitics and 4 threads.
It started twice and stopped both times in repair_design with RSZ-0074
("Failed to build tree from global routes for pin
u_core/u_transform/fanout25543/X ... found route to 7 pins, expected 8"):
the flow's guides, and then a fresh global route, reach 7 of the 8 pins of
``u_core/u_transform/net25542`` (the flow had warned EST-0026 on that net
since its global-route repair). The repair now builds its buffer trees on
placement estimates, while every net that it changes is still estimated on
its incremental global route and spliced into each corner's SPEF
(commits 4bb8933 and 1630548). The third start ran through its repair, its
checks and its judge:

================================== ========================= =========================
class, corner (every mode alike    before (sign-off run 7's  estimate after the repair
unless named)                      extraction)
================================== ========================= =========================
setup, func and bist, slow         -0.616 ns (24 endpoints)  -0.206 ns (1)
hold, fast                         -0.0002 ns (1)            +0.100 ns
slew misses, slow (pins)           15                        13
load misses, slow (pins)           15                        13
================================== ========================= =========================

The 13 slew and load misses left are the output pads' own pins into the
board's 10 pF, which the ECO's count includes and sign-off's does not. The
judge counted 10 classes better and none worse. It counted the fast hold
as "same", since it compares figures rounded to the picosecond and
-0.0002 ns prints as -0.000; that is a weakness of the judge, listed here.
The repair added or resized 233 cells, and 464 nets lost their wires for
the route step.

The route step (detailed routing of the changed nets, then extraction and
the checks after routing) was running when this record was written, so
this ECO has no routed result yet, and ``make eco`` stays out of
``make final``. Fanout is not among the ECO's classes: the two fanout
misses of sign-off run 7 are not repaired by it.
