Search 8: the bare carrier's losses at the model document's level
=================================================================

Draws 0 to 3 of the chip bench's noise case, sent with the bare carrier
under the rising ramp (model document, section Transmitter), were run at
the pads on this tree's RTL with ``scripts/receiver_draws.py``. Draws 0 and
1 lost one packet each, both to address 0x8E89BED6 (entry 0 of the case's
table), and the bit-exact lane model lost the same two. Draws 2 and 3 lost
nothing, and no draw with the first bit held (0 to 3) or with the
alternation (0 to 7) lost a packet. We received the two draws on the model
alone, traced both packets visit by visit, and found one cause. Noise on
the rising carrier gives the search a false first transition, and the
search then locks on the preamble's third bit with its estimate about
60 kHz off and its timing half a symbol off. The lock holds both for 44
symbols, over the whole address, so the address is decided wrong and the
lock lapses only after it.

The losses
----------

=========== ====== ======== ========= ========== ======================================
draw        seed   packets  pads lost model lost lost packet
=========== ====== ======== ========= ========== ======================================
noise 0     18     3,000    1         1          2271, channel 33, +4.9 kHz,
                                                 completing sample 651329
noise 1     1018   3,000    1         1          2871, channel 38, +19.2 kHz,
                                                 completing sample 824122
noise 2     2018   3,000    0         0
noise 3     3018   3,000    0         0
=========== ====== ======== ========= ========== ======================================

Both packets have amplitude 2.2 and modulation index 0.5. The acquisition
script now takes the ramp with a bench draw, and its run
``bench_noise_carrier`` receives draws 0 and 1 of the noise case with the
bare carrier on the model, with the bench's 20 frames of zeros ahead of
them. It loses the same two packets::

   MISS bench_noise_carrier 0 lost: packet 2271 channel 33 address 8e89bed6 amplitude 2.20 completing 651329 offset 4.9 kHz drift 0 Hz/us index 0.5 before it after a packet
   MISS bench_noise_carrier 1 lost: packet 2871 channel 38 address 8e89bed6 amplitude 2.20 completing 824122 offset 19.2 kHz drift 0 Hz/us index 0.5 before it noise
   RUN bench_noise_carrier: draws 2 failed 2 packets 6000 received 5998 lost 2 misframed 0 late 0 unexplained 0 ...

The traces
----------

The tables give the search's strobes (phase 2) of each packet from the
last symbol of the ramp to the lock, then the lock's eighth symbol, its
align, the last address bit and the lock's end. Frames count from the ADC
reset, so the preamble of packet 2271 starts in frame 26998 and its last
address bit completes in frame 27158, and those of packet 2871 in frames
34198 and 34358. The estimate is in sixteenths of a unit (244 Hz), and the
carrier is +20 for packet 2271 and +79 for packet 2871. Count is the
transition count after the strobe, and the energies (phases 0 to 3) are
those that the strobe reads.

Packet 2271 of draw 0:

====== ====== ======== ====== ====== ======== ===== ==== ===== ==================
frame  total  previous pair   step   estimate count lock votes energies
====== ====== ======== ====== ====== ======== ===== ==== ===== ==================
26993  -27    -336     -363   0      0        0     0    0     12, 8, 3, 16
26996  -234   -27      -261   0      0        0     0    0     39, 34, 8, 3
27000  20     -234     -214   -214   -214     1     0    0     30, 26, 10, 7
27004  -85    76       -9     -9     -223     2     0    0     27, 28, 8, 7
27008  94     -85      9      9      -214     0     1    0     22, 31, 15, 10
27012  51     94       145    0      -214     0     2    0     29, 27, 28, 26
27036  18     87       105    0      -214     0     8    0     15, 31, 56, 45
27112  81     -195     -114   0      -214     1     27   1     34, 46, 58, 51
27157  -180   -210     -390   0      -214     1     38   0     43, 51, 57, 47
27185  297    205      502    214    0        0     0    1     49, 63, 57, 39
====== ====== ======== ====== ====== ======== ===== ==== ===== ==================

Packet 2871 of draw 1:

====== ====== ======== ====== ====== ======== ===== ==== ===== ==================
frame  total  previous pair   step   estimate count lock votes energies
====== ====== ======== ====== ====== ======== ===== ==== ===== ==================
34193  105    -474     -369   0      0        0     0    0     13, 12, 9, 5
34197  -356   105      -251   0      0        0     0    0     41, 25, 7, 33
34200  37     -356     -319   -319   -319     1     0    0     28, 33, 25, 16
34204  -75    117      42     42     -277     2     0    0     21, 35, 22, 13
34208  155    -83      72     72     -205     0     1    0     26, 41, 26, 12
34212  11     135      146    0      -205     0     2    0     29, 37, 37, 19
34236  9      132      141    0      -205     0     8    0     23, 42, 56, 37
34312  152    -196     -44    0      -205     1     27   1     39, 56, 64, 51
34357  -179   -186     -365   0      -205     1     38   0     52, 61, 51, 42
34385  -79    318      239    205      0      0     0    1     58, 64, 68, 57
====== ====== ======== ====== ====== ======== ===== ==== ===== ==================

The small-change flag stayed clear at every strobe before both locks, and
while locked the count holds the align's judged flag.

The cause
---------

Under the bare carrier's ramp the bins rise from the noise floor. Before
the first preamble bit, single samples there turned by 103 to 126 units
(frames 26994 and 26995 of draw 0, 34194 and 34195 of draw 1), where the
carrier alone turns by 1 to 5. The same samples led phase 3 over phase 1 in
the energies, and the search moved earlier in frames 26995 and 34199. That
put phase 2, the strobe, on the symbol centres, half a symbol from where it
belongs, and left energies at phases 0 and 1 that the signal had not made.

The symbol that holds those samples (totals -234 and -356) had no weak bin
of its own, but it followed one, so it was not a signal. The next pair still
used its total, since a pair is a signal when its newer symbol is. Against
the next total (20 and 37) it was a transition, and its pair (-214 and
-319) moved the estimate to -52 and -78 kHz. With the strobe on the centres,
a total holds half of one bit and half of the next. The first preamble bit
follows the carrier, so its half is not cancelled, and the pairs on either
side of it read -121 and -103 with the estimate at zero (-118 and -72 in
draw 1). The wrong estimate cancels most of that, so these pairs read -9
and 9 (42 and 72 in draw 1), and their totals changed by 161 and 179 (192
and 238), so both were transitions. The third transition came in
frames 27008 and 34208, with the pair within 96, both totals within 256 and
energies that still passed as centred. The search locked there, on the
preamble's third decision, with the estimate 57 kHz (draw 0) and 69 kHz
(draw 1) below the carrier.

While locked, the estimate and the timing hold. Seen half a symbol off the
alternation gives totals of about 45, and the estimate's error adds about
60 and 70 a symbol, so the decisions from the lock to the address's first
run of zeros were ones, all of them in draw 0 and all but two in draw 1.
The align was judged in the lock's 27th symbol, in the address, and moved
the timing one sample, not the two it needed. The
history never came within two errors of the address, and the lock ran its
44 symbols to frames 27185 and 34385, 27 frames after the last address bit.
That is why no lock came before the address. There was one, too early and
on a wrong estimate, and the search cannot lock again while it lasts. None
follows, because the lock lapses after the address has passed, and a match
opens a packet only while the search is locked.

A first lock far from the carrier does not lose a packet by itself. We
counted, in draws 0 to 3 of ``level_carrier_c83dbb77`` and of the new run
below, the packets whose first lock lay more than 30 kHz from their
carrier. There were 28 and 22 of 2,880 each, all locked 2.5 to 3.8
symbols after the preamble began and up to 65 kHz off, and every one was
received. The lost packets had the timing half a symbol off as well. We did
not check the timing of the received ones.

The new ramp run
----------------

``level_carrier_8e89bed6`` is built as ``level_carrier_c83dbb77`` with
entry 0 at 0x8E89BED6, seed 65 and 24 draws, so that a loss near 2 in
12,000 shows. The advertising address breaks the rules of a data channel's
address only by being itself, and the bench's cases use it on every
channel, so the run's table takes it. On this tree's model the run lost 6
packets and misframed one of 17,280, in three draws:

====== ======= ======= ============ =========================================
draw   packet  channel outcome      cause
====== ======= ======= ============ =========================================
7      485     24      lost         the false lock above, estimate -184
                                    against +77
12     382     21      misframed    an OPEN with entry 1 at the preamble's
                                    fifth decision
12     426     21      lost         the slot still in that false packet
12     474     21      lost         the same
12     506     21      lost         the same
12     556     21      lost         the same, back in search 85 frames after
                                    its preamble began
15     148     39      lost         the false lock above, estimate -230
                                    against -3
====== ======= ======= ============ =========================================

The misframe in draw 12 has another cause. The search locked correctly
early in the preamble, in frame 9915, 20 frames after the preamble began.
The 32 decisions of the history then held 28 on symbols that were not a
signal, from the idle channel and the ramp, and four of the preamble.
They came within two errors of entry 1 (0xA56ABBDE), which the run draws
at random, so the
slot opened that entry. The header it read set CP with a long payload, and
the slot stayed in the packet states until frame 14170, over the next four
packets on channel 21. No other run has shown this, and we have not
measured how often it happens.

What we tried
-------------

One mend in ``model/lane.py`` alone receives both packets. A symbol that
is not a signal keeps -1024 as its total in place of its own. The next pair
then finds its older total beyond the signal limit, so it is not a signal
either and neither steps the estimate nor counts as a transition. The
estimate still returns to zero there, as on any symbol that is not a
signal. A lock is not affected, since a symbol that is not a signal ends
it anyway. In the RTL this would be a select of 11 bits ahead of the
context's total field, gated by the quiet term that the signal already
uses.

With the mend, packet 2271 locked in frame 27034 with the estimate at +18
and packet 2871 in frame 34225 at +80, and both opened with their entry,
decided 102 and 109 samples after the completing sample. The figures below
are from ``tests/unit/lane/acquisition.py`` on this tree's model and on the
mended one, over every draw of each run. Counts are packets not received.

========================== ======== ============== ==============
run                        packets  this tree      mended
========================== ======== ============== ==============
bench_noise_carrier        6,000    2 lost         0
level_carrier_8e89bed6     17,280   6 lost,        4 lost,
                                    1 misframed    1 misframed
offset_045                 1,200    0              0
offset_050                 1,200    0              0
offset_055                 1,200    0              0
offset_045_first           3,200    1 lost         1 lost
offset_050_first           3,200    0              0
offset_055_first           3,200    0              0
offset_045_carrier         3,200    0              0
offset_050_carrier         3,200    0              0
offset_055_carrier         3,200    0              0
========================== ======== ============== ==============

The packet lost in offset_045_first is packet 301 of draw 6, which run
record search 5 left open, on both models. The deciding sample lay 84 to
122 samples after the completing sample in the offset runs on both models,
and 80 to 126 in the level run on either model.

The mend does not reach the misframe of draw 12, whose lock was right.
The mended model was also run on ``level_carrier_f678e97c`` and
``level_carrier_c83dbb77`` and received all 14,400 of their packets. Both runs lose none on this
tree's model either, by the figures of its last full acquisition run.

What is not shown
-----------------

The pad draws were not run again for this record, and the mend was run on
the model alone, not in the RTL or through the chain mode. The runs with
the first bit held at the model document's level, the clean runs, the
runs with the alternation other than the offset runs and the bench_noise
draw were not run on the mended model, and the RTL would have to follow
the mend before any of this reached the chip. We did not find why the
false lock costs 0x8E89BED6 packets and none of the 11,520 of
``level_carrier_c83dbb77``. Both addresses are fixed in entry 0, and both
ramp runs see the same first-bit geometry with opposite signs. A chance
OPEN on an idle channel's history, as in draw 12, needs only an early lock,
so it may come with any ramp.
