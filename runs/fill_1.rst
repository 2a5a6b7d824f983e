Fill run 1: own GatPoly and core metal fill on the first routed chip
====================================================================

``scripts/fill.py`` replaced the Activ-only fill and ran on the sealed GDS
of routing run 1, followed by the kit's metal fill and the kit's density
deck (``density.drc``), as ``make final`` does. That GDS still lacks the
filler cells that routing run 1 took out of long gaps, so its Activ figures
are lower than a run with decap cells in the rows will give.

The first version counted every routed via as a cell, because the streamed
top cell holds each via as an instance of a via cell. It then kept all fill
1.6 um from every via and 2 um from the pad ring around each one, so the
core got almost no metal fill: Metal2 in the worst 800 um window rose only
from 13.7% to 14.0%. With via cells left out of the outlines, the squares on
Metal2 to Metal5 reached into the core:

=========== =============== ================= ===========
layer       routing run 1   with fill.py      rule
=========== =============== ================= ===========
Activ       37.31%          34.02%            35% to 55%
GatPoly     7.89%           17.67%            at least 15%
Metal2      31.34%          36.97%            35% to 60%
Metal3      39.38%          44.95%            35% to 60%
Metal4      39.99%          47.82%            35% to 60%
Metal5      43.03%          51.33%            35% to 60%
=========== =============== ================= ===========

The deck's markers went from 54 (GFil.g, M2.j and 52 windows of MnFil.h)
to two:

.. code-block:: text

   AFil.g   Activ 34.02% (minimum 35%)
   M2Fil.h  one 800 um window at 24.81% (minimum 25%)

GatPoly took seven of every eight columns of tiles on this GDS, so Activ
fell short here. A trial with nine passes of metal squares at shifted
origins in place of four gave slightly less Metal2 (28.3% against 28.7%
before the kit's fill) and was dropped. Each fill run took about 5 minutes
and the density deck 9.5 minutes.
