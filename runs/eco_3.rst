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

The route step was stopped once by the end of a session, in its antenna
round, and was started again from the repaired database (the same command
as ``make eco``'s route step, then its checks and judge). With 4 threads it
took 65 minutes: pin access 6.5 minutes, detailed routing from 3,176
violations to none in five passes (about 30 minutes), then one round of
antenna repair and a second detailed route (21 minutes) that ended clean,
with no antenna violation left. The wire length is 5.57 m, as before.
Extracted again (the kit's rules, each corner's capacitance scaled as in
sign-off run 7's SPEFs) and timed one corner at a time in every mode:

================================== ========================= =========================
class, corner (every mode alike    before (sign-off run 7's  after routing (the
unless named)                      extraction)               ECO's own extraction)
================================== ========================= =========================
setup, func and bist, slow         -0.616 ns (24 endpoints)  -0.368 ns (6)
setup, shift and capture, slow     met                       +0.664 ns
hold, slow                         +0.103 ns                 +0.105 ns
hold, fast                         -0.0002 ns (1)            +0.082 ns
slew and load misses, slow (pins)  15 and 15                 13 and 13 (the pads)
antenna violations                 0                         0
================================== ========================= =========================

The judge after routing counted 10 classes better and none worse (the fast
hold again "same" under the old rounding; the judge now keeps 0.1 ps and
counts fewer failing endpoints as better). Routed, setup is 0.16 ns worse
than the estimate before routing (-0.206 ns): the repaired page-queue nets
routed longer than their global route. The ECO's result then went through
the flow's final report, GDS, seal ring and fill (the first try of the fill
stopped on a missing report folder of the copy, and was run again), and a
sign-off run with 7 cores on a copy of the configuration that names the
ECO's databases. The kernel stopped that run for lack of memory after
25 minutes, in its ``ir`` step or just after, while routing run 7's own
sign-off run and ECO 4's repair ran beside it, so it has no verdict and no
DRC. Its checks up to then:

.. code-block:: text

   PASS  structure, bench, equiv, crossings, antenna, placement, coverage, grid,
         parasitics, corners, constrained, clocks, exceptions, sdc, power,
         macros, routing, rtl, ir
   FAIL  electrical   25 of 37 items passed
   FAIL  slack        76 of 78 items passed
           fail setup/bist/slow_1p08V_125C: -0.36828 ns (at least 0), u_core/u_buffer/u_page_queue/read_high[5]$_DFF_PN0_/Q to u_core/u_buffer/u_page_queue/head_page[3]$_DFF_P_/D; 6 of 32581 endpoints miss, by 0.4634 ns in all

Setup is exactly the ECO's own figure after routing. Against sign-off run
7 (routing run 6 before the ECO) electrical went from 17 to 25 items
passed: slew and capacitance pass in every mode, and the 12 fanout items
(the two fanout pins, which the ECO does not repair) remain; the two
failing ``slack`` items are the setup above, and every hold item passed.
No class that ran got worse. Fanout is not among the
ECO's classes: the two fanout misses of sign-off run 7 are not repaired by
it; the flow now splits them itself.
