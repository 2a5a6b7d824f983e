ECO aa_errors 3: repair on the global route, setup missed by 0.115 ns
=====================================================================

``make aa-final`` of commit bf89ed7 ran from release 1.0's final database
again, from 02:20 to 02:56. The edit now repaired on the global route of
the changed nets and put delay cells in front of data pins with less than
0.3 ns of estimated hold. A chip signal no longer pulled the cells, and
neither did the lane's own registers, since their outputs are named nets
of the chip and took the same rule:

.. code-block:: text

   [INFO FLW-0183] before repair: setup -0.890 ns, hold -0.050 ns, 13 slew and 13 load misses
   [INFO FLW-0183] after repair_timing: setup 0.601 ns, hold -0.050 ns, 13 slew and 13 load misses
   [INFO FLW-0188] u_core/u_lane0/applied_entry[0]$_SDFF_PP0_/D: hold 0.501 ns, setup 2.492 ns estimated.
   [INFO FLW-0186] Worst setup slack through the new cells, estimated: 0.601 ns.
   [INFO FLW-0186] Worst hold slack through the new cells, estimated: 0.308 ns.
   [INFO FLW-0176] 239 cells added, 156 cells removed, 8 data pins moved, 320 nets to route.

The hold of -0.050 ns is that of chip paths on the global-route estimate,
which the repair may not change. The route put back 64,581 decap cells and
took one round of antenna repair (13 diodes). Hold passed at fast
(+0.033 ns) and the slew misses were the pads' own 13, but setup missed on
one endpoint:

.. code-block:: text

   func    slow    setup   -0.1152 -0.1152 1

   1.144    4.180 ^ u_core/u_lane2/u_access_match.byte_errors[0][2]$_SDFF_PP1_/Q (sg13g2_sdfrbpq_1)
   0.645    4.825 v aa_errors_cell_173/Y (sg13g2_nand2_1)
   1.585    8.130 ^ aa_errors_cell_200/Y (sg13g2_nor2_1)
   1.078    9.208 v aa_errors_cell_230/Y (sg13g2_nor2_2)
          -0.115   slack (VIOLATED)   u_core/u_lane2/applied_entry[0]$_SDFF_PP0_/D

Lane 2's entry-0 cells stood at y = 890 to 950 um, 250 um from the
``byte_errors`` registers that they read (y = 661 um), because nothing
pulled them there, and the path lost 0.72 ns against its estimate.

Fix (commit f7490e4): a cell is pulled by the drivers of the signals of its
own unit (the part of the synthesis name before its last ``/``), so lane
2's cells are pulled by lane 2's registers and not by the register table;
the relaxation runs 200 rounds in place of 30; and the repair aims at
1.2 ns. On the estimate this gave +1.163 ns through the new cells, with one
buffer, three cells sized up and four delay cells.
