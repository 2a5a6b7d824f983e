Routing run 6: wire RC fitted to the sign-off extraction
=========================================================

``make signoff`` ran from a clean clone with 8 threads. The clone started at
commit 23ee345 and was brought forward, each time before the stage that the
new commit changed had begun, so the chip is the build of commit 47d8143
(the commits between change only the stages after those already built, and
records): the stub stripes (38af38e) before the grid, the clock tree
hook's far-register move (4d393b9, 6972c0e) before the tree, and the
global-route repair's rounds after a cleared timer (ab078b1) before global
routing was run again. Against routing run 5 the flow changes are:

- the wire RC of every estimate is fitted to sign-off run 5's extraction
  (RC fit 1), and slew and load are repaired with a 20% margin;
- the supply pad stubs are drawn as stripes of at most 28 um for the slit
  rule;
- after the tree, registers far from an inner tree buffer move to a leaf
  and clock buffers over 8 loads get twins.

The first start of global routing stopped with signal 11 in the shift
round's hold repair, at the repair's first inserted buffers: the repair's
own update of the global route re-entered the timer that ``sta::clear_sta``
had rebuilt for the mode. Rounds after a cleared timer now repair on
placement parasitics inside one incremental global route (ab078b1), and
the second start passed them.

.. code-block:: text

   [INFO FLW-0190] 26 registers far from an inner tree buffer moved to a leaf, 1 with no leaf within 100 um.
   [INFO FLW-0189] 31 clock buffers added where one drove more than 8 loads.
   [INFO FLW-0081] core_clk register latency 2.757 ns over 14324 flops.
   [INFO FLW-0084] Repair after the tree added 1359 cells, 1352 of them delay cells.
   [INFO FLW-0100] before repair, flow slow: setup -2.394 ns (TNS -162.88), hold -0.154 ns (TNS -2.79)
   [INFO FLW-0101] after repair_design, flow: 17 slew and 13 load misses, 141 s
   [INFO FLW-0100] after capture repair, flow slow: setup -0.294 ns (TNS -0.32), hold 0.191 ns (TNS 0.00)
   [INFO FLW-0100] after capture repair, flow fast: setup 2.013 ns (TNS 0.00), hold 0.024 ns (TNS 0.00)
   [INFO FLW-0104] Repair on global-route parasitics added 1234 cells, 234 buffers and 1000 delay cells in 970 s.

With the fitted values global routing saw the misses that run 5's estimate
had hidden (-2.394 ns before repair against -0.710 ns), and repair_design
left 17 slew and 13 load misses against 110 and 14; 13 of each are the
output pads' own pins, which drive the board's 10 pF.

================================== ========================= =========================
figure                             routing run 5             this run
================================== ========================= =========================
setup after the tree, placement    -0.131 ns                 -0.010 ns
estimate, slow
delay cells of the tree's repair   2,587                     1,352
core_clk register latency, slow    2.960 ns                  2.757 ns
(flow's estimate)
global-route overflow              0                         0
setup after global-route repair    -0.053 ns (platform RC)   -0.294 ns (fitted RC)
slew and load misses after repair  110 and 15                17 and 13
detailed route, first pass         28,035 violations         28,500 violations
detailed route with antenna rounds 1 h 45 min                1 h 21 min
antenna diodes in detailed route   52, 32 and 1              26 and 1
wire length, vias                  5.54 m, 642,710           5.57 m, 642,158
core_clk insertion, routed, slow   1.68 to 3.50 ns           1.70 to 3.43 ns (mean 2.93)
SRAM clock lead, routed, slow      0.80 to 1.18 ns           0.67 to 1.23 ns (mean 1.03)
SRAM clock lead, routed, fast      -                         0.23 to 0.59 ns
worst setup, flow's clock report   -0.676 ns                 -0.088 ns
================================== ========================= =========================

The flow's clock report reads the flow's own nominal extraction one corner
a session. In this run its slow-corner report is labelled "corner fast":
the fitted RC file's loop overwrote the report script's ``corner``
variable after the slow Liberty had been read, so only the label is wrong
(fixed in 63e970c).

The sign-off figures are in sign-off run 7.

.. figure:: route_6.png

   The routed chip: delay lines along the north edge, the shared filter and
   transform band, the ping-pong pair below it, then lanes and the packet
   buffer.
