Fill run 2: Metal bars ahead of the squares, a failed trial
===========================================================

Sign-off run 3 left three 800 um windows of Metal2 under the 25% of
M2Fil.h, between 24.1% and 24.9%. Both sides of those windows hold the
SRAM strips and their channels. A trial version of ``scripts/fill.py`` put
bars of 1 x 4.58 um along each layer's routing direction (MnFil.a2 allows
5 um) on a 1.42 x 5 um pitch ahead of its 1 um squares, on the sealed GDS
of the release build. The kit's metal fill and its density deck
(``density.drc``) then ran on the result as ``make final`` runs them.

Metal2 over the chip rose from 28.4% to 30.2% in the script's own count,
but the windows under 25% rose from three to five, the worst at 23.4%:

=============================== ================= =================
800 um window (um)              sign-off run 3    with bars
=============================== ================= =================
(400, 800) to (1200, 1600)      24.1%             23.4%
(400, 1200) to (1200, 2000)     24.9%             24.1%
(400, 1600) to (1200, 2400)     over 25%          24.5%
(800, 800) to (1600, 1600)      24.4%             24.0%
(1200, 800) to (2000, 1600)     over 25%          24.5%
=============================== ================= =================

The change was not kept. Why the windows fell while the chip's figure rose
is not known: the kit's fill, which follows, may have lost more room in
those windows than the bars added, but that was not measured. The deck took
17 minutes on the whole GDS.
