ECO aa_errors 1: first route, setup missed in lane 2
=====================================================

``make aa-final`` of commit 7efd5c9 ran in routing run 8's build folder,
whose final database is release 1.0's chip, with 8 threads. The patched
copy was synthesised with the frozen flow in 73 s. The logic difference
(``eco/aa_errors/cone.py``) found the four new registers, eight changed
registers and 231 cells to add:

.. code-block:: text

   new registers: 4
     u_core/aa_max_errors[0]$_DFF_PN0_ ... u_core/aa_max_errors[3]$_DFF_PN1_
   changed registers: 8
     u_core/u_lane0/applied_entry[0]$_SDFF_PP0_
     u_core/u_lane0/stage2_match$_DFF_P_
     (the same two in lanes 1 and 2)
     u_core/u_ring.response_data[24]$_DFF_P_
     u_core/u_ring.response_data[25]$_DFF_P_
   cells added: 231 (227 combinational)

The edit placed each new cell at the mean of the pins that it connects to,
connected every chip signal at its root net, and removed 156 cells of the
old cones that no longer drove anything. It took under a minute:

.. code-block:: text

   [INFO FLW-0176] 231 cells added, 156 cells removed, 8 data pins moved, 316 nets to route.
   max displacement          126.9 u

The frozen route step put back 64,517 of 64,676 decap cells, routed to no
violation, inserted 9 diodes in one round of antenna repair and extracted
the chip. The check then found setup missed in func and bist at slow:

.. code-block:: text

   func    slow    setup   -1.3824 -2.0893 2
   func    slow    slew                    16
   func    slow    hold    0.1330  0.0000  0
   shift   slow    setup   0.4994  0.0000  0

   0.286    3.773 ^ aa_errors_cell_206/Y (sg13g2_nor2_1)
   1.505    5.539 ^ aa_errors_cell_208/Y (sg13g2_a22oi_1)
   0.851    8.145 v aa_errors_cell_228/Y (sg13g2_nand4_1)
   2.129   10.274 ^ aa_errors_cell_230/Y (sg13g2_nor2_1)
           -1.382   slack (VIOLATED)   u_core/u_lane2/applied_entry[0]$_SDFF_PP0_/D

Lane 2's compare cells sat between y = 900 and 1,047 um, while lane 2's
registers lie near y = 600 um. The root nets of ``aa_enable`` and
``aa_address`` start at the register table (y = 1,200 um), and the mean
pulled the cones half way there, so several single gates drove 200 to
400 um of wire. The three slew misses over release 1.0's 13 (the output
pads' own pins) were not traced before the report folder was cleared for
the next run. The recovery paths showed the reset leaf that took the four
new flops at 1.005 ns through one ``sg13g2_buf_1``, with 3.18 ns of slack
left. The judge did not
run, since it named release 1.0's check tables by a wrong path, and the
stage stopped there.

Fix (commit fed55a8): a chip signal is taken from the net of its buffer
tree whose pin is nearest to the cell, and counts as an anchor only then;
a new register stands among the registers of its clock gate and neither
pulls nor is pulled by the logic on its nets; clock and reset trees are
left untouched; and the edit ends with a repair of its own cells and nets
alone (every chip cell and net marked untouchable), aiming at 0.6 ns
setup. On placement estimates the worst path through the new cells went
to +0.690 ns (lane 1), with one cell sized up. The judge reads the tables
by their full names.
