Routing run 3: the release build of the frozen RTL
==================================================

``make signoff`` ran from a clean clone of the repository, on the RTL frozen
at commit a4bc115, and was restarted from global routing after each of the
fixes below. The floorplan gave a core of 1968.96 x 2037.42 um and a die of
2700 x 2770 um. The clock tree gave the SRAMs a lead of 0.78 to 1.10 ns at
slow, and its repair added 3,615 cells, 3,547 of them delay cells; setup
after the tree read -0.419 ns at slow on placement parasitics, and hold
+0.219 ns.

Global routing took three starts:

========================== ================================ ====================
layer adjustments          result                           change that followed
(Metal2, 3, 4, 5)
========================== ================================ ====================
0.65, 0.5, 0.15, 0.15      overflow 101 after 30            0.55 and 0.4, and
                           iterations (``GRT-0116``)        overflow allowed
0.55, 0.4, 0.15, 0.15      overflow 25 allowed, but the     no repair on global
                           repair ran 30 min at -0.883 ns,  route; then the
                           and the next incremental route   incremental route
                           stopped on the overflow          stopped again
0.45, 0.3, 0.1, 0.1        no overflow, 35% of Metal2's
                           and Metal3's capacity
========================== ================================ ====================

Every overflow lay at the corner of the west macro stack, where the filter's
output bus (``branch_i``, ``branch_q``) runs from above the delay-line macro
around the stack's end to the transform below the ping-pong macro:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:u_core/branch_i\[68\] net:u_core/branch_i\[70\] ...
   	comment: capacity:1 usage:13 overflow:12
   	bbox = (1209.6000, 1555.2000) - (1216.8000, 1562.4000) on Layer -

The hook after global routing repaired antennas with no violation left.
Before detailed routing, 64,345 decap cells filled the rows. Detailed
routing went from 40,027 violations in its first pass to 14,527, 12,865,
560 and then zero, and three rounds of antenna repair added 111, 13 and 1
diodes, each followed by a router pass that ended at zero. One net stayed
over the antenna rule. The stage took 2 h 8 min with 8 threads (53 minutes
in routing run 1), for 6.23 m of wire and 655,669 vias.
