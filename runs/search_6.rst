Search 6: the lock's pending move in the RTL, and every packet judged
====================================================================

Run record search 5 left a candidate of the bit-exact model alone. The lock
takes the search's pending timing move with it, and a small change of the
totals steps the estimate right after a transition. Commit 1ae622a puts
both into the model and into ``rtl/demod_lane.sv``, and the acquisition
runs now judge every packet, with no list of known misses. Over the 92,168
packets of ``make acquisition-full`` the lane now loses 1, against 12
before. At the pads the chip bench lost 2 of 61,760, both with the bare
carrier under the ramp and one address. Both losses stay open.

The change
----------

At the third transition of a row the lock judges the energies as the move
due at the next phase 0 will rotate them, and keeps that move in the votes
(later in CRC bit 20, earlier in bit 21), so the locked search makes it at
that phase 0. The energy half of the lock's test moves to the read stage,
on the rotated energies, and reaches the write-back stage as one flop a
lane. A pair whose totals differ by less than 60 units now also steps the
estimate when the decision before it was a transition. A lone small change
ahead of any transition, such as the held ramp against the first bit,
still leaves it alone.

We tried two gates on the small-change step as well, on the offset runs of
the bit-exact model. Stepping only where the pair is within 256 units lost
11 of 3,200 packets of offset_045_first and 4 of 1,200 of offset_045, and
within 384 units lost the same packet as the change above, so neither was
kept.

The bench cases were written again in commit 1e481d8. The deciding sample
of one packet in each of the advertising, offset and restart cases moves by
one bin set, within the window. On commit 1e481d8 the bench passed 17 of 17, coverage and mutants passed (survivors 4, 104 and 107,
the same three mutants as before under new numbers), and the bench's
latency stayed at 238 to 297 cycles.

Tests
-----

``tests/unit/lane/acquisition.py`` lost its ``--misses`` option and the
list. A lost, misframed or late packet, or an OPEN that no packet
explains, fails its draw, and every miss is printed. Two ramp runs were
added, the bare carrier at 150 kHz and index 0.45 and 0.55
(offset_045_carrier, offset_055_carrier). On the released model they
received all 6,400 packets. Level_first_5db330b7 draw 2 and
offset_045_first draws 1 and 2 fail on the released model, as they
should.

Results
-------

``make acquisition-full`` on commit a57dc90 (three jobs) and, before the
change, the figures of run record search 5 for commit 9135421 with the
two carrier runs of the released model added:

============================================ ======== ========= =======
set                                          packets  released  a57dc90
============================================ ======== ========= =======
runs with the alternation (with bench_noise) 21,128   0         0
ramp runs at the model document's level      40,320   5         0
clean ramp runs                              11,520   0         0
ramp runs at 150 kHz                         19,200   7         1
all                                          92,168   12        1
============================================ ======== ========= =======

The one loss::

   MISS offset_045_first 6 lost: packet 301 channel 39 address cfc7adfb amplitude 3.00
        completing 191240 offset -150.0 kHz drift 0 Hz/us index 0.45 before it quiet

Its deciding samples lay 76 to 130 samples after the completing sample,
inside the window of 72 to 144. ``make acquisition`` (the CI set) and
``make acquisition-rtl`` passed. In the chain mode the RTL and the model
received all 19,268 packets of the 31 cases and agreed on every one.

At the pads
-----------

We ran the draws of run record search 3 again through the chip bench on
this RTL (``scripts/receiver_draws.py``, three at a time), and added four
noise draws and four offset draws with the bare carrier under the ramp:

=================================== ====== ======== ==== ======================
draws                               count  packets  lost latency, cycles
=================================== ====== ======== ==== ======================
noise, alternation                  8      24,000   0    236 to 300
noise, first bit held               4      12,000   0    227 to 298
noise, bare carrier                 4      12,000   2    233 to 299
clean, alternation                  8      5,760    0    245 to 290
clean, first bit held               4      2,880    0    242 to 290
offset at 0.5, 0.45, 0.55           24     3,840    0    242 to 292
offset at 0.45, first bit held      4      640      0    239 to 289
offset at 0.5, bare carrier         4      640      0    243 to 290
=================================== ====== ======== ==== ======================

No packet was wrong, late or decided off its model's bin set. The two lost
packets are both to address 0x8E89BED6, entry 0 of the noise case, and the
model lost them too::

   noise 0 --ramp carrier: packet 2271 channel 33 amplitude 2.20 offset +4.9 kHz completing 651329
   noise 1 --ramp carrier: packet 2871 channel 38 amplitude 2.20 offset +19.2 kHz completing 824122

The acquisition runs with the bare carrier at the model document's level
use the addresses 0xF678E97C and 0xC83DBB77, and none of their 14,400
packets was lost, so the runs did not show this case.

What stays open
---------------

Packet 301 of offset_045_first draw 6, whose estimate steps on equal
address bits after a lock that did not come (run record search 5), and the
two bare-carrier packets to 0x8E89BED6. Neither was traced in this run. The
lock's move rests on the phase-2 comparison alone and is not checked again
at phase 0.
