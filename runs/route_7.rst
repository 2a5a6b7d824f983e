Routing run 7: stub spacing, fanout split, setup after the hold buffers
=====================================================================

``make signoff`` ran from a clean clone with 8 threads. The clone started at
commit 5ef83e4 and was brought forward to 8f74114 while placement ran,
before the global-route stage that the new commit changed had begun, so the
chip is the build of commit 8f74114. Against routing run 6 the flow changes
are:

- a supply pad stub keeps 3 um from its own net's straps on the same layer
  as well as from other nets, and is drawn in every clear piece of the pin
  at least 10 um wide (sign-off run 7 found two VSS stripes 1.52 um from a
  TopMetal1 strap of the VSS grid, TM1.b);
- after the tree, the 12 single inverters that feed the ADC capture flops'
  falling edge are merged into two ``sg13g2_inv_4``, and only a tree net
  with room for them within the fanout limit of 8 is taken (the test clock
  mux drove 14 loads in routing run 6);
- at global route, setup is repaired once more after the hold buffers are
  routed, every setup round aims at a 0.15 ns margin, signal nets whose
  buffer drives more than 8 loads are split by location, and hold endpoints
  left under 0.03 ns at the fast corner with over 1 ns of setup slack get
  a delay cell at the pin.

Each change was tried on routing run 6's databases before the run: the new
stubs on its floorplan (the grid stage alone), the tree hook on its placed
database, and the end of the global-route hook on its global-route
database, where the fanout split took ``load_slew26075`` from 21 loads to
three buffers and eight hold endpoints got a delay cell.

.. code-block:: text

   [INFO FLW-0113] pad_vss_north1: 3 stripes of 10.72 and 17.50 um on TopMetal1 to the VSS ring.
   [INFO FLW-0113] pad_vss_south1: 3 stripes of 10.72 and 17.50 um on TopMetal1 to the VSS ring.
   [INFO FLW-0189] 31 clock buffers added where one drove more than 8 loads.
   [INFO FLW-0195] 12 clock inverters merged into 2 of sg13g2_inv_4.
   [INFO FLW-0183] 12 falling-edge flops of adc_clk on u_core/adc_domain_clk, 0.261 ns after the rising ones (was 0.804 ns).
   [INFO FLW-0081] core_clk register latency 2.757 ns over 14324 flops.
   [INFO FLW-0084] Repair after the tree added 1358 cells, 1351 of them delay cells.
   [INFO FLW-0100] before repair, flow slow: setup -1.910 ns (TNS -137.57), hold -0.152 ns (TNS -2.67)
   [INFO FLW-0100] after flow repair, flow slow: setup -0.048 ns (TNS -0.05), hold 0.200 ns (TNS 0.00)
   [INFO FLW-0100] after setup repair behind hold, flow slow: setup 0.114 ns (TNS 0.00), hold 0.200 ns (TNS 0.00)
   [INFO FLW-0188] u_core/u_filter/u_dl0/load_slew26075: 21 loads split over 3 buffers.
   [INFO FLW-0193] 2 buffers added on signal nets over 8 loads, 0 such nets left.
   [INFO FLW-0198] 1 hold endpoints under 0.03 ns at the fast corner mended with a delay cell.
   [INFO FLW-0100] after fanout repair, flow fast: setup 2.013 ns (TNS 0.00), hold 0.044 ns (TNS 0.00)
   [INFO FLW-0104] Repair on global-route parasitics added 1287 cells, 265 buffers and 1022 delay cells in 665 s.

The hold round's routed buffers again cost setup (-0.048 ns after them),
and the new setup round behind them took the flow's estimate to +0.114 ns,
where routing run 6 had stopped at -0.294 ns.

================================== ========================= =========================
figure                             routing run 6             this run
================================== ========================= =========================
delay cells of the tree's repair   1,352                     1,351
core_clk register latency, slow    2.757 ns                  2.757 ns
(flow's estimate)
setup after global-route repair    -0.294 ns                 +0.114 ns
(fitted RC, slow)
hold after global-route repair,    +0.024 ns                 +0.044 ns
fast
global-route stage                 23 min                    17 min
detailed route, first pass         28,500 violations         28,669 violations
detailed route with antenna rounds 1 h 21 min                1 h 20 min
wire length, vias                  5.57 m, 642,158           5.57 m, 642,439
core_clk insertion, routed, slow   1.70 to 3.43 ns           1.74 to 3.43 ns (mean 2.91)
SRAM clock lead, routed, slow      0.67 to 1.23 ns           0.62 to 1.18 ns (mean 1.00)
setup, routed, flow's extraction   not read                  +0.306 ns (page queue,
at nominal capacitance                                       head_page[1])
================================== ========================= =========================

The routed figures come from the flow's clock report on the extracted
chip (``6_final_clock_slow.rpt``), with the extraction at the kit's nominal
capacitance. The ECO's check step timed the same extraction with the
capacitance scaled by 1.12, as sign-off's slow SPEF is: setup -0.185 ns in
func and bist at slow on 5 endpoints, hold +0.026 ns at fast, and 15 load
misses at slow, 13 of them the output pads' own pins.

.. image:: route_7.png
   :width: 600
