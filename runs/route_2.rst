Routing run 2: diodes at the SRAM edges, stopped in global routing
====================================================================

This trial ran the whole flow from a clean build with four changes after
routing run 1: a diode (``sg13g2_antennanp``) beside every SRAM input and
every gate driven by an SRAM output, decap cells in the rows before detailed
routing, a hold margin of 0.1 ns in place of 0.03, and the pad ports moved
to Metal5. The RTL was that of routing run 1 with the name-keeping synthesis.

The clock tree gave the SRAMs a lead of 0.866 to 1.046 ns at slow, and the
repair after it added 3,619 cells, 3,573 of them delay cells (3,517 with the
0.03 ns margin in clock tree run 2). The hook before global routing placed
4,088 diodes and legalised them. The first global route converged with no
overflow after 15 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          416321        177325           42.59%             0 /  0 /  0
   Metal3          752946        302247           40.14%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 8366731 um

The repair on global-route parasitics then took 900 s (207 s in routing run
1), found 258 setup and 985 hold endpoints, and inserted 22 hold buffers
(``RSZ-0064``, not all within the margin). The incremental route after it
stopped the stage:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Elapsed time: 24:25.44

The incremental route has no congestion iterations of its own, and routing
run 1 already needed 17 of them in its first pass. The diodes sit between
the logic and the SRAM pin edges, where every SRAM net fans in, and each
adds a pin there. They were taken out. The router's antenna check sees
these nets without them, since the kit's SRAM LEFs give a gate area on every
input and a diffusion area on every output (floorplan document, section
Routing). The kit's antenna deck was not run on them.

The run also showed that the bond pad's pin, once moved to Metal5, lies
inside the bond pad's Metal5 obstruction. The flow now keeps the pad cell's
pad pin strip for each port instead, on Metal5.

No database was written past the clock tree, and no picture was taken.
