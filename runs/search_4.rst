Search 4: the ramp's content and the carrier-gated offset steps
===============================================================

The project's transmitter sent the preamble's alternation continued
backward for two bits under its rising ramp. A transmitter may instead hold
the first preamble bit's frequency there, or send the bare carrier, and the
Core Specification leaves that content open. With the first bit held, the
lane's search locked late in the preamble and lost packets, most of them
packets whose address begins with runs of equal bits. We added the ramp's
content to the transmitter (model document, section Transmitter), added
acquisition runs that send each kind (lane document, section Verification),
and changed how the search steps its offset estimate before the lock (lane
document, section Discriminator and offset). Over the 64,640 packets of
the ramp runs the losses fell from 158 to 12. Those 12 stay open.

The fault
---------

Before the lock the estimate moved by every pair of symbol totals, also
where the two symbols carry equal bits. The first pair with signal was then
the held ramp and the first preamble bit, whose totals are equal, and it
moved the estimate by half the deviation, often to the clamp. The total kept
for the next pair had been taken before that step, so the next pair mixed
two estimates and moved it again. The estimate settled only after several
decisions, while the timing moved in between, and the three settled
transitions of the lock came late in the preamble or not at all. Once the
address began, its runs of equal bits drove the estimate between its clamps,
so no lock could follow, and a match opens a packet only while the search
is locked.

The change
----------

The pair moves the estimate only where it puts the carrier within 176 kHz
(the estimate plus twice the pair within 720 sixteenths of a unit), and
where its two totals differ by 60 units or more, or by less for the second
decision in a row. The second case is the alternating preamble seen half a
symbol off, whose totals differ by little on every symbol, and whose pairs
still measure the offset. The total kept for the next pair is corrected by
the estimate's move. The transition count now saturates at 3 and its
third bit holds the small-change flag, so the context keeps its width and
no flop is added. Model and RTL changed together in commit 1b538e7.

We tried other gates on the bit-exact model first, on draws of the same
format as the ramp runs, and kept the one above. Gating on the change alone
(160 units, then 100 and 60) left the preamble at 150 kHz, seen half a
symbol off, without any step, since its totals then differ by 10 to 90.
Without the corrected total, the pair after a noisy first step still sent
the estimate to the clamp.

Results
-------

The figures before the change are those of the bit-exact model of commit
3e7f9e0 (the lane of commit 2c85475), from ``tests/unit/lane/acquisition.py
--jobs 4`` with the runs named. The figures after it are those of ``make
acquisition-full`` on commit 9135421, whose model is that of commit
1b538e7. The runs with the alternation lost nothing before or after.

====================== ============= ========= ========= =====================
run                    draws x       lost      lost      deciding sample
                       packets       before    after     after, samples
====================== ============= ========= ========= =====================
level_first_f678e97c   4 x 720       24        0         78 to 128
level_first_5db330b7   4 x 720       18        1         84 to 124
level_first_c83dbb77   4 x 720       20        1         83 to 125
level_first_c90af0c8   4 x 720       7         0         82 to 129
level_first_d2283cdf   4 x 720       13        0         76 to 124
level_first_pair       8 x 720       41        0         81 to 126
level_first            8 x 720       13        1         79 to 125
level_carrier_f678e97c 4 x 720       0         0         77 to 128
level_carrier_c83dbb77 16 x 720      2         2         81 to 126
clean_first            8 x 720       1         0         85 to 120
clean_carrier          8 x 720       0         0         84 to 121
offset_045_first       8 x 400       8         4         84 to 120
offset_050_first       8 x 400       7         1         87 to 120
offset_055_first       8 x 400       4         2         86 to 120
offset_050_carrier     8 x 400       0         0         86 to 119
====================== ============= ========= ========= =====================

No packet was misframed or stamped late, and no OPEN went unexplained, in
any run before or after. The runs with the alternation received 21,128 of
21,128 after the change, with the deciding sample 81 to 126 samples after
the completing sample. ``make acquisition-rtl`` on commit 9135421 sent 29
draws (18,468 packets) through the RTL lane, which received exactly the
packets that the model received. It lost the same two packets, of
offset_045_first draw 2 and offset_055_first draw 1.

At the pads (run record search 3) the chip received every packet of 52
draws on this RTL, 16 of them with the first bit held, and every stamp lay
in the host's window.

What stays open
---------------

The 12 lost packets got no lock before the address. We traced three of
them on the model (offset_045_first draw 1 packet 271, offset_055_first
draw 1 packet 153, level_first_5db330b7 draw 2 packet 526). In each the
estimate was found, but the timing was not yet
centred when the preamble's last transitions came (the phase-2 energy
above phase 0 by more than the lock allows), so the third transition of a
row came with the energies off centre or in the address. At 150 kHz with
the first bit held, the first pair after the held bit measures the carrier
beyond 176 kHz, because the held bit's total carries a run's intersymbol
interference, so that pair does not step and the estimate needs about three
steps. Two further gates were tried on the draws that lost packets: a
wider reach (960) and a lock that allows phase 2 above phase 0 by 8. Each
saved some of those packets and lost others at the model document's level,
so neither was kept. The search's remaining misses are listed with the
acquisition runs (lane document, section Verification).
