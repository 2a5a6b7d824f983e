ECO aa_errors 2: the repair on placement estimates, setup missed again
======================================================================

``make aa-final`` of commit fed55a8 ran in the same folder as ECO aa_errors
1, from release 1.0's final database again. The logic difference was the
same. The edit now took each chip signal from the net of its buffer tree
whose pin lay nearest to the cell, let that pin pull the cell, and repaired
its own cells and nets on placement estimates with every chip cell and net
marked untouchable. On the estimate the worst path through the new cells
had +0.690 ns, and the repair sized up one cell:

.. code-block:: text

   [INFO FLW-0183] before repair: setup 0.311 ns, hold 0.098 ns, 17 slew and 13 load misses
   [INFO FLW-0176] 231 cells added, 156 cells removed, 8 data pins moved, 312 nets to route.

The route step put back 64,565 decap cells, routed to no violation and
took two rounds of antenna repair (6 diodes, then 2). The whole stage ran
from 01:18 to 02:06. The check found the slew misses gone but setup missed
by more than before, and one hold miss at fast:

.. code-block:: text

   func    slow    setup   -3.3990 -5.1003 2
   func    slow    slew                    13
   func    fast    hold    -0.0164 -0.0164 1

   1.054    4.730 v aa_errors_cell_217/Y (sg13g2_o21ai_1)
   1.988    6.718 ^ aa_errors_cell_218/Y (sg13g2_nor2_1)
   1.767   10.066 v aa_errors_cell_228/Y (sg13g2_nand4_1)
   2.289   12.355 ^ aa_errors_cell_230/Y (sg13g2_nor2_1)
          -3.399   slack (VIOLATED)   u_core/u_lane2/applied_entry[0]$_SDFF_PP0_/D

``aa_enable`` has no buffer near lane 2: the nearest pin of its tree lay
at y = 964 um, while lane 2's registers lie near y = 600 to 690 um. That
pin pulled the cells of the entry-match logic up to y = 915 to 934 um. The
two-pin net from ``aa_errors_cell_230`` down to the register extracted at
117 fF, about 2.3 times the placement estimate of its 285 um, and a
``sg13g2_nor2_1`` drove it in 2.3 ns. The estimate had given this path
+1.005 ns. The hold miss is lane 0's match register, fed from ``aa_enable[1]``
through two new gates; its estimate had been +0.185 ns.

Fix (commits 76491a7 and 4ceb581):

- a chip signal from a buffer tree no longer pulls the cells. They stand
  among the lane's registers, and the long wire is the table's, as in
  release 1.0;
- the repair times on the global route of the changed nets, routed again
  between its rounds, in place of placement estimates;
- a delay cell goes in front of a changed or new register's data pin
  whose estimated hold lies under 0.3 ns at either corner;
- the edit stops, before routing, if a path through the new cells misses
  on the estimate.

On the global route the worst path through the new cells then read
-0.890 ns before the repair and +0.601 ns after it (7 buffers, 2 cells
sized up), and one delay cell went in front of lane 0's match register
(hold +0.501 ns estimated).
