Sign-off run 4: the ECO stage's chip, a failed try
==================================================

``make signoff`` ran at commit 93dae59, whose ``make final`` added the ECO
stage (ECO run 1) after the stock final report. The clone reused a copy of
the release build's results up to the routed database, so only the ECO, its
final report and GDS, the seal ring and fill, and the sign-off ran anew.
The whole sign-off took 81 minutes, set by the DRC decks (4,846 s).

Result: SIGNOFF FAIL, 22 checks passed, antenna failed on its pending row
(no antenna miss is left), open drc, slack, clocks, electrical and goals.
LVS passed (24 of 24 items), and the scan shift simulation, the four-state
reset simulation and the floorplan check passed.

=========== ============================== ==============================
check       sign-off run 3 (release)       sign-off run 4 (ECO)
=========== ============================== ==============================
setup       -1.637 ns func slow, 187       -5.760 ns func slow, 363
            endpoints                      endpoints (``bist_bus[10]`` into
                                           the filter's delay-line collar)
recovery    -1.189 ns slow                 -0.206 ns slow, 8 endpoints
hold func   -0.082 ns fast                 met
hold shift  -0.841 ns slow, -0.619 fast    -0.840 ns slow, -0.620 fast
port skew   1.471 ns shift                 1.472 ns shift
slew        2.20 ns, 334 pins slow         8.15 ns, 313 pins slow
antenna     1 net                          none
drc         M2Fil.h, 3 windows             M2Fil.h, the same 3 windows
power       216.7 mW                       216.8 mW
=========== ============================== ==============================

The worst setup path runs through two buffers that the ECO's
``repair_design`` added as ``sg13g2_buf_1`` on BIST bus nets spanning the
die (739.6 fF and 784.2 fF, 4.6 and 4.9 ns of slew), because the nets it
split had no parasitics in its view (ECO run 1). Setup and slew got worse
than the release chip's, so the stage was taken out of ``make final``, and
the chip stays the release build's. The run's figures were written to the
clone's ``runs/signoff.csv`` and are quoted here; the committed file keeps
sign-off run 3's.

Excerpt of the run's summary::

    FAIL  antenna      1 of 2 items passed, 94 s
    OPEN  electrical   13 of 37 items passed, 293 s
    OPEN  slack        66 of 78 items passed, 335 s
    OPEN  clocks       30 of 32 items passed, 415 s
    PASS  lvs          24 of 24 items passed, 2378 s
    OPEN  drc          3 of 4 items passed, 4846 s
    SIGNOFF FAIL blerx_chip (not signed off): 22 passed; failed: antenna;
    open: drc, slack, clocks, electrical, goals
