ECO 5: the ECO as the last stage of make final, on routing run 7
================================================================

``make signoff`` of commit 409bb32 ran in routing run 7's build folder, the
checkout moved from 8f74114 to 409bb32. Between the two commits only the
ECO (``flow/eco.tcl``, its settings in ``flow/flow.mk``), ``make final``'s
recipe, the sign-off configuration's ``[files]``, records and documents
changed, so make found synthesis, placement, the clock tree and routing
up to date and began at the final report. A clean rebuild of the same
commit (routing run 8) later reproduced every stage's database up to the
fill bit for bit (the flow's checksums of ``5_2_route`` and ``6_1_fill``
are the same), so this stage's input is the chip that a clean checkout
builds.

``make final`` now makes the stock final report and GDS of the routed chip
(the base), copies the base's extraction with the capacitance unit scaled
to 1.12 (slow) and 0.88 (fast), runs the ECO on them with 8 threads, and
gives the ECO chip its own final report, GDS, seal ring and fill. The ECO
has the macro-output margin of commit 685a773: an SRAM output whose load
exceeds 51.2 fF (80% of its 64 fF limit) is buffered like a slew or load
miss. It started at 09:54 and its last judge ended at 11:20, with a clean
rebuild of the chip running beside it.

.. code-block:: text

   [INFO FLW-0130] before, slow: setup -0.185 ns (TNS -0.45), hold 0.134 ns (TNS 0.00)
   [INFO FLW-0130] before, fast: setup 2.096 ns (TNS 0.00), hold 0.026 ns (TNS 0.00)
   [INFO FLW-0131] before: 14 slew and 15 load misses
   [INFO FLW-0161] 26 macro outputs over 0.0512 pF taken with the misses.
   [INFO FLW-0158] 1 tie nets split in two at their loads and 28 drivers buffered for slew and load.
   [INFO FLW-0130] setup repair, slow: setup 0.232 ns (TNS 0.00), hold 0.134 ns (TNS 0.00)
   [INFO FLW-0130] flow, estimated, slow: setup 0.085 ns (TNS 0.00), hold 0.134 ns (TNS 0.00)
   [INFO FLW-0130] flow setup round 2, estimated, slow: setup 0.138 ns (TNS 0.00), hold 0.134 ns (TNS 0.00)
   [INFO FLW-0133] limits: 269 cells added or resized, 531 nets without wires.
   [INFO FLW-0151] 10 classes better and none worse.

The 28 buffered drivers are the 26 SRAM outputs over 51.2 fF, the
access-address CRC flop at 320 fF and lane 0's context output
``A_DOUT[62]``; the tie net of the ping-pong SRAM's byte-mask pins was
split. The 13 slew and 13 load misses that stay are the output pads' own
pins into the board's 10 pF, which sign-off does not judge.

The route step restored 64,676 of 65,045 decap cells, routed in detail to
no violation, and took two rounds of antenna repair (18 and 3 diodes), each
detailed-routed to no violation; 5.577 m of wire. Extracted again and timed
one corner at a time in every mode:

================================== ========================= =========================
class, corner (every mode alike    before (routing run 7,    after routing (the ECO's
unless named)                      scaled extraction)        own extraction)
================================== ========================= =========================
setup, func and bist, slow         -0.185 ns (5 endpoints)   +0.048 ns
setup, shift and capture, slow     +0.555 ns                 +0.508 ns
recovery, func and bist, slow      +0.548 ns                 +0.549 ns
hold, slow                         +0.134 ns                 +0.132 ns
hold, fast                         +0.026 ns                 +0.090 ns
slew misses, fast (pads left out)  1                         none
load misses, slow (pads left out)  2                         none
antenna violations                 0                         0
================================== ========================= =========================

.. code-block:: text

   [INFO FLW-0149] func slow setup: -0.1847 (5) to 0.0483 (0), better
   [INFO FLW-0149] func slow load:  (15) to  (13), better
   [INFO FLW-0149] func fast slew:  (14) to  (13), better
   [INFO FLW-0151] 10 classes better and none worse.

Against ECO 4, which lacked the margin, the routed setup is the same
(+0.048 ns, the same page-queue path), and no SRAM output is left over
its limit. Sign-off run 9 judged this chip.
