Search 5: the search's 12 remaining misses on the model, and a candidate mend
==============================================================================

After the carrier-gated offset steps (run record search 4) the bit-exact
lane model lost 12 of the 85,768 packets of ``make acquisition-full``, all
in the ramp runs. We traced all 12 on the model and tried mends in
``model/lane.py`` alone. The best candidate is in ``runs/search_5.patch``
(against commit a2c888c). It is not in the model or the RTL of this tree,
since the RTL would have to follow and the chip be laid out again.

Causes
------

Nine of the 12 were refused the lock at the third transition of a row,
because the search's timing was one move short. The third transition fell
on the preamble's last bit or on the first address bit, with phase 2 above
phase 0 by more than the lock's margin, and the search's later move came
at the next phase 0, inside the address. The address then gave no other
row of three transitions. The energies at the refused strobe, phases 0 to
3:

=============================== ==================
packet                          energies
=============================== ==================
level_first_5db330b7 2, 526     35, 55, 43, 15
level_first_c83dbb77 2, 542     33, 48, 39, 13
level_first 2, 245              32, 48, 38, 14
level_carrier_c83dbb77 8, 224   26, 42, 43, 14
offset_045_first 1, 271         33, 47, 37, 14
offset_045_first 2, 7           30, 47, 37, 24
offset_050_first 5, 21          33, 48, 41, 23
offset_055_first 1, 153         40, 58, 43, 14
=============================== ==================

Packet 418 of level_carrier_c83dbb77 draw 1 was refused so three times.
The other three (offset_045_first draw 6, packets 50 and 301, and
offset_055_first draw 5, packet 67) are 150 kHz off with the first bit
held. The estimate took about four steps and the timing two moves, so the
row began on the preamble's last bit and reached two transitions. In
packets 50 and 67 the step after the first transition was refused as a
lone small change.

The candidate
-------------

The lock takes the pending timing move with it. At the third transition it
judges the energies as the move due at the next phase 0 will rotate them,
and makes that move itself there. The later move is kept in vote bit 0 and
the earlier one in vote bit 1, which is free between the lock's strobe and
that phase 0, so no context bit is added. A small change also steps the
estimate where the decision before it was a transition, and the held ramp
and the first bit come before any transition, so they still leave it
alone. By reading ``rtl/demod_lane.sv`` we estimate about 60 cells a lane,
a select of the four energies ahead of the lock's comparisons in the
write-back stage, whose timing at 144 MHz was not checked.

Results
-------

All figures are from ``tests/unit/lane/acquisition.py`` over every run
with every draw, and over the ramp runs with ``--seed-shift 100000``, on
the model of commit a2c888c and on the patched model. Counts are packets
lost, and no run misframed a packet, stamped one late or gave an
unexplained OPEN.

=========================================== ======== ======= =========
set                                         packets  a2c888c patched
=========================================== ======== ======= =========
every run, own draws                        85,768   12      1
ramp runs, draws shifted by 100,000 seeds   64,640   5       0
other runs, draws shifted by 100,000 seeds  21,128   not run 0
=========================================== ======== ======= =========

The lock's move alone, without the step rule, lost 3 and 2. The deciding
sample lay 76 to 130 samples after the completing sample in every run.
The patched model also moves the deciding sample of three committed bench
cases by one bin set (advertising packet 2, offset packet 106 and restart
packet 3), all within the window.

What stays open
---------------

Packet 301 of offset_045_first draw 6 is still lost. Its timing starts near
the symbol boundary, and after the preamble the new step rule let steps on
equal address bits walk the estimate to +56 kHz, so a lock in the address
could not match. The lock's move rests on the phase-2 comparison alone and
is not checked again at phase 0, as the search's own moves are. The RTL,
the bench cases and the lane document have not followed the candidate.
