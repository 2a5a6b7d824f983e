Routing run 5: the clock tree hooks' fix, otherwise routing run 4's flow
========================================================================

``make signoff`` ran from a clean clone at commit dcda6f3, with 8 threads.
Against routing run 4 the only flow change is in the clock tree hooks: the
clock gates are kept on distinct points before the tree builder, and any
root sink that the builder leaves open is joined to the nearest leaf
(commits 8710228 and 55f8ded). The wire RC is still the platform's.

The builder left no sink open this time (FLW-0187: 0 of 6,097 root sinks
joined again). After the tree the repair added 2,598 cells, 2,587 of them
delay cells, and setup read -0.131 ns at slow on placement parasitics,
hold +0.211 ns at slow and +0.100 ns at fast. Global routing ended without
overflow. The hook's repair:

.. code-block:: text

   [INFO FLW-0100] before repair, flow slow: setup -0.710 ns (TNS -59.76), hold -0.537 ns (TNS -9.16)
   [INFO FLW-0101] after repair_design, flow: 110 slew and 14 load misses, 68 s
   [INFO FLW-0100] after capture repair, flow slow: setup -0.053 ns (TNS -0.06), hold 0.194 ns (TNS 0.00)
   [INFO FLW-0100] after capture repair, flow fast: setup 2.123 ns (TNS 0.00), hold 0.100 ns (TNS 0.00)
   [INFO FLW-0104] Repair on global-route parasitics added 820 cells, 109 buffers and 711 delay cells in 564 s.

The router's first pass ended at 28,035 violations, then 6,553, 5,601, 230
and zero after eight passes. Three rounds of antenna repair inserted 52, 32
and 1 diodes, each followed by a router pass to zero. Detailed routing took
1 h 45 min, with 5.54 m of wire and 642,710 vias. The stage times were
5:26 for the tree and 16:00 for global routing with its repair.

The flow's clock report on the routed chip (one corner a session, the
flow's nominal extraction):

==================================== =========================
figure                               this run, slow corner
==================================== =========================
core_clk insertion, rising flops     1.68 to 3.50 ns (mean 2.86)
SRAM clock lead                      0.80 to 1.18 ns (mean 0.93)
out_clk toggle after the stream      0.108 ns
worst setup                          -0.676 ns at the filter's ``product_sum``
worst hold                           +0.052 ns
delay cells, clock buffers           3,298 and 3,937
==================================== =========================

The worst setup path is the one of sign-off run 5: the filter's
``stage3_odd`` select through an ``sg13g2_o21ai_1`` that drives a long
Metal5 net to the Booth logic. This run keeps the platform's wire RC, under
which no repair sees that net's slew (RC fit 1).

.. figure:: route_5.png

   The routed chip: delay lines along the north edge, the shared filter and
   transform band, the ping-pong pair below it, then lanes and the packet
   buffer.
