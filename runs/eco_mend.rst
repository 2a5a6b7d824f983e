ECO mend: the ECO of make final on routing run 11 again
=======================================================

We ran ``make eco`` alone on routing run 11's routed chip (the base of
sign-off run 14), after two changes to ``flow/eco.tcl`` and its settings in
``flow/flow.mk``. ``make -n eco`` showed only the ECO's own steps, so
nothing before the ECO was built again. The ECO ran with 8 threads from
04:33. Its repair took 19 minutes, its checks and judge on the estimate 6,
and its route step 68, of which antenna repair took five rounds of about
11 minutes each.

Setup: the estimate of a repaired net
-------------------------------------

The worst setup path of the base runs through the page queue's read mux,
whose gates lie spread over 500 um. Single-strength gates drive its long
nets (``sg13g2_a22oi_1`` and ``sg13g2_nand4_1``, which have no larger
size), with slews of 1.3 to 1.5 ns. On routing run 11 the ECO's repair
resized cells and swapped pins there, and each change made the timer
estimate the nets again. The estimate of these nets is about a fifth under
their extraction. For the a22oi's net, timed on the base in func at slow:

=================================== ===========
parasitics of ``_0597_``            capacitance
=================================== ===========
extraction (scaled by 1.12)         109.0 fF
global-route estimate               86.0 fF
placement estimate                  80.4 fF
=================================== ===========

So the repair's 0.3 ns gain on that path was a gain of the estimate, and
the routed ECO kept -0.394 ns. The repair step now first looks at the
routed parasitics alone. Every driver on a path short of the setup margin
(0.2 ns) whose slew exceeds 1.0 ns gets an ``sg13g2_buf_4`` beside its pin,
and the buffer drives the long wire. A strong buffer loses little when its
wire routes longer than its estimate. On the base this buffered 16 drivers
on 30 paths, ten of them in the page queue:

.. code-block:: text

   [INFO FLW-0162] u_core/u_buffer/u_page_queue/_1862_/Y (sg13g2_a22oi_1): slew 1.426 ns on a path short of the setup margin.
   [INFO FLW-0162] u_core/u_buffer/u_page_queue/_1938_/Y (sg13g2_nand4_1): slew 1.400 ns on a path short of the setup margin.
   [INFO FLW-0163] 16 slow stages on 30 paths buffered.
   [INFO FLW-0130] slow stages buffered, estimated, slow: setup 0.125 ns (TNS 0.00), hold -0.031 ns (TNS -0.05)
   [INFO FLW-0130] flow setup round 2, estimated, slow: setup 0.215 ns (TNS 0.00), hold 0.117 ns (TNS 0.00)

On the estimate the three page-queue endpoints that failed now pass by
0.72 to 0.92 ns, and the worst path is a filter product at +0.215 ns.

Antennas: the diode beside its gate
-----------------------------------

A diode mends a gate only if it shares the gate's lower metal. On routing
run 11 the third round of antenna repair put a diode on ``u_core/bist_bus[8]``
and the net still broke the Metal2 rule at a hold delay cell. The route
step restores the decap cells that the repair set aside, and they fill the
rows around the changed cells, so the legaliser has to move a new diode
away from its gate. The route step now keeps 1.44 um (one
``sg13g2_antennanp``) free of decap cells beside every input of a net that
it routes afresh, and allows five rounds of antenna repair in place of
three.

.. code-block:: text

   [INFO FLW-0135] Restored 59998 of 60658 decap cells, with room for a diode beside 1243 inputs.

Results
-------

The route step stopped at its very end with a Tcl error (``Ambiguous
command name "r"``) after it had written the database and both SPEF
copies, because ``flow/eco.tcl`` had been edited (one comment) while the
step ran. The checks after routing and the judge were then run by hand with
make's own command lines on those files. Each corner in every mode:

================================== ================= ================= =================
class, corner (every mode alike    routed chip       ECO estimate      after routing,
unless named)                                                          own extraction
================================== ================= ================= =================
setup, func and bist, slow         -0.405 ns (3)     +0.215 ns         +0.205 ns
setup, shift and capture, slow     +0.304 ns         +0.235 ns         +0.249 ns
hold, slow                         -0.031 ns (2)     +0.117 ns         +0.109 ns
hold, func and bist, fast          +0.045 ns         +0.100 ns         +0.072 ns
hold, shift and capture, fast      -0.066 ns (4)     +0.100 ns         +0.072 ns
load misses, slow                  14                13                13
antenna violations                 0                 -                 1
================================== ================= ================= =================

A count in brackets is the number of failing endpoints. The 13 slew and 13
load misses that stay are the output pads' own pins into the board's 10 pF.
The routed setup is now within 10 ps of its estimate. The route was clean
after every round:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 13 net violations.
   [INFO GRT-0015] Inserted 26 diodes.
   [INFO ANT-0002] Found 3 net violations.
   [INFO ANT-0002] Found 1 net violations.
   [INFO FLW-0136] Antenna repair took 5 rounds.

The antenna room did not mend the last net. It is ``u_core/bist_bus[8]``
again, at the same pin (``u_core/u_transform/hold36246/A``) and with the
same Metal2 ratio of 338.28 against 200 as on routing run 11, so the router
rebuilt the same wire in every round and connected each new diode
elsewhere. The judge refused the ECO for it:

.. code-block:: text

   [INFO FLW-0149] func slow setup: -0.4053 (3) to 0.2051 (0), better
   [INFO FLW-0149] all slow antenna:  (0) to  (1), worse
   [ERROR FLW-0150] 2 classes worse and 12 better: no detailed route.

The chip that ``make final`` hands on is therefore still the routed chip
of routing run 11. What is left is the antenna of a net whose own wire
keeps it. A round should destroy the wire of a net that the round before
failed to mend, and clear the decap cells beside its gates, before it
routes again.

We tried that by hand on the ECO's routed database (``eco.odb``), with the
steps that the route step's antenna rounds now take: the seven decap cells
beside the three gates that the report lists for the net were taken away,
``repair_antennas`` ran, the net's wire was destroyed, and the detailed
route ran again.

.. code-block:: text

   violations before: 1
   decaps removed: 7
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   violations after: 0

The net then passed ``check_antennas`` and the route had no violation. This
was a script outside the tree on that one database, not a run of ``make
eco``, and its timing was not checked.

Not checked
-----------

No sign-off run was made of this ECO, since its judge refused it. The
whole of ``make eco`` with these scripts has not ended without the error
above, and the seal ring, fill and final report of the ECO variant were not
made.
