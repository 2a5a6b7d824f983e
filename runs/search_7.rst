Search 7: the acquisition runs' last lost packet, traced on the model
=====================================================================

With the lock that takes the search's pending timing move and the small
change stepped right after a transition (run record search 5, now in the
model and the RTL), the bit-exact lane model loses one packet of the
acquisition runs, packet 301 of offset_045_first draw 6. It is on channel
39, addressed to 0xCFC7ADFB, 150 kHz below the channel at modulation index
0.45, with the first bit held under the ramp. We traced it on the model and
tried six changes of ``model/lane.py`` alone. Four of them receive the
packet, and each of those loses another one, so none is a mend and no patch
is kept. The model and the RTL of this tree are unchanged.

Trace
-----

The search visits of channel 39 at each decision, from the ramp to the end
of the address. The bit column gives the preamble bit (P) or address bit
(A) that the transmitter sent. The total is the symbol's, and the kept total
is the previous one as the context holds it, corrected by the estimate's
move. The estimate (in sixteenths of 1/1024 turn a sample, 0.244 kHz each)
is the one after the visit, and so are the count, the small-change flag
and the lock count. The energies of phases 0 to 3 are those before the
visit. The timing moved later at frames 7814, 7831, 7836 and 7881 and earlier
at frame 7894.

=====  ======  =======  =====  ====  ====  ========  =====  =====  ==============  ====
frame  bit     decided  total  kept  pair  estimate  count  small  energies        lock
=====  ======  =======  =====  ====  ====  ========  =====  =====  ==============  ====
7808   ramp    1        271    0     271   0         0      0      3, 9, 3, 3      0
7812   P1 1    1        80     271   351   0         0      0      6, 12, 10, 7    0
7817   P2 0    0        -100   80    -20   -20       1      0      12, 23, 11, 8   0
7821   P3 1    0        -178   -92   -270  -290      0      0      25, 25, 26, 26  0
7825   P4 0    0        -47    -110  -157  -447      0      0      22, 24, 20, 25  0
7829   P5 1    0        -76    -11   -87   -534      0      0      25, 18, 29, 34  0
7834   P6 0    0        -31    -52   -83   -534      0      1      16, 31, 37, 26  0
7839   P7 1    1        67     -31   36    -498      0      0      32, 41, 28, 12  0
7843   P8 0    0        -148   59    -89   -587      1      0      34, 46, 27, 11  0
7847   A1 1    1        148    -128  20    -567      2      0      34, 47, 29, 10  0
7851   A2 1    1        189    144   333   -234      0      1      40, 48, 36, 22  0
7855   A3 0    0        -216   105   -111  -345      1      0      46, 53, 33, 24  0
7859   A4 1    1        88     -188  -100  -445      2      0      38, 50, 37, 19  0
7863   A5 1    1        192    112   304   -141      0      0      41, 49, 38, 27  0
7867   A6 1    1        110    116   226   -141      0      1      38, 43, 40, 27  0
7871   A7 1    1        118    110   228   87        0      1      37, 39, 37, 27  0
7875   A8 1    1        58     62    120   207       0      1      30, 34, 36, 23  0
7879   A9 1    0        -8     30    22    229       0      1      25, 26, 32, 20  0
7884   A10 0   0        -381   -16   -397  -168      1      0      44, 42, 30, 41  0
7888   A11 1   1        101    -281  -180  -348      2      0      40, 40, 35, 32  0
7892   A12 1   1        63     145   208   -140      0      0      39, 32, 34, 35  0
7895   A13 0   0        -199   11    -188  -328      1      0      42, 49, 32, 33  0
7899   A14 1   1        49     -151  -102  -430      2      0      36, 45, 38, 28  0
7903   A15 0   0        -162   73    -89   -519      0      0      38, 48, 31, 25  1
7971   A32 1   1        212    137   349   -519      0      0      49, 55, 47, 38  18
=====  ======  =======  =====  ====  ====  ========  =====  =====  ==============  ====

At frame 7971, the last address bit, the search is locked and its history
differs from the entry's address in bit 8 alone (address bit A9). The run's
entries allow no bit error, so no OPEN follows.

Cause
-----

The preamble gives the search two transitions in a row, not three. The ramp
and the first preamble bit follow weak bins, so they neither step the
estimate nor count. From P2 the estimate needs four steps to reach -534,
and until it is near, the offset error puts P3 and P5 below zero, so they
are no transitions. The timing is two samples late and moves once a symbol,
at frames 7831 and 7836, so P6 is still decided with the largest energy at
phase 2. Its total of -31 lets P7 change by only 98, which is below the
transition's 160. The first transitions with the estimate and the timing
found are P8 and A1, with pairs of -89 and 20 and the energies centred.
A2 equals A1, so the row ends at two.

No lock follows in time in the address. Unlocked, the search still steps
the estimate on address pairs. At A2 the small change right after a
transition steps it by 333 to -234, at A5 two equal bits whose totals differ
by 80 step it by 304 to -141, and A7 to A9, each a second small change in a
row on equal bits, walk it to +229 (56 kHz). A9's total then falls to -8,
and the bit is decided 0. The search locks at A15 after the row A13 to A15,
holds -519 and decides every later bit right, but A9 is already wrong.

Candidates
----------

Each candidate was run first on the failing draw, and then on the other
runs as far as each went before a packet was lost. Counts are packets lost
or misframed.

========================================== =========== =================================================
change of the search                       packet 301  first loss elsewhere
========================================== =========== =================================================
no small-change step right after a         lost        not run
transition where the pair exceeds
SETTLE_PAIR
no step after two transitions where the    lost        not run
pair exceeds SETTLE_PAIR
lock at the second transition in a row     received    level_first_c83dbb77 draw 2, packet 253, lost
(LOCK_TRANSITIONS 2)
the first change, and an equal pair        received    level_first_c90af0c8 draw 1, packet 76, lost
beyond SETTLE_PAIR after two transitions
keeps the count
a transition with its pair within          received    level_first_pair draw 3, packet 686, misframed
SETTLE_PAIR counts two
a transition with its pair within          received    level_carrier_c83dbb77 draws 7 and 9, packets 139
LOCK_PAIR counts two                                   (misframed) and 106 (lost)
========================================== =========== =================================================

Without the step at A2, the equal bits A5 and A7 to A9 still walk the
estimate to +224 and decide A9 as 0. The second change also refuses the
step at A5 and still loses the packet, which we did not trace further.

The lock at the second transition receives packet 301 at A1. On packet 253
of level_first_c83dbb77 draw 2 (carrier -18 kHz) the held first bit and P1
give a transition whose pair of 341 steps the estimate to +341, and the next
transition's pair is 28, so the search locks at +369 (90 kHz off) and holds
it over the address. Making a transition within SETTLE_PAIR count two keeps
that pair of 341 out, and on packet 686 of level_first_pair draw 3 (carrier
-10 kHz) lets a pair of 187 and one of -3 lock at +448 (109 kHz off). The
three transitions of the lock are there for such a small pair that follows
a large step, and both candidates gave them up. The last candidate asks for
two pairs within LOCK_PAIR instead, which receives both of those packets,
but it loses two packets of level_carrier_c83dbb77, which we did not trace.

The last candidate
------------------

A transition whose pair is within LOCK_PAIR (96) counts two. From zero or
one it sets the count to two, and from two or three to three. The lock
still needs the count at three with the pair within LOCK_PAIR, the energies
centred and both totals within LOCK_TOTAL, so it now also comes at the
second of two transitions in a row whose pairs are both within LOCK_PAIR,
as well as at the third as before. On packet 301 it locks at A1, holds -567
and opens with the deciding sample 111 samples after the completing sample.

In ``rtl/demod_lane.sv`` the count is the two-bit field in CRC bits 12:11
(``transitions``). At a transition its next value is one where the pair is
beyond SETTLE_PAIR and a saturating increment otherwise. The candidate adds
a third case, ``{1'b1, transitions[1]}`` where the pair is within LOCK_PAIR,
selected by the comparison with LOCK_PAIR that the lock's test already
makes. By reading the RTL we estimate a 2-bit two-way select and a gate or
two in the write-back stage, under ten cells a lane, and no context bit.
That comparison then also feeds the count's select, one select deeper than
before, and its timing at 144 MHz was not checked.

Results
-------

All figures are from ``tests/unit/lane/acquisition.py --jobs 3`` (or fewer
jobs) on the model of this tree and on the last candidate, over every draw
of each run named, on their own seeds. Counts are packets lost or
misframed, and no run stamped a packet late or gave an OPEN that no packet
explains.

====================== =============== ========= ========= =================== ===================
run                    draws x packets this tree candidate deciding, this tree deciding, candidate
====================== =============== ========= ========= =================== ===================
level_first_f678e97c   4 x 720         0         0         78 to 128           78 to 128
level_first_5db330b7   4 x 720         0         0         84 to 124           84 to 124
level_first_c83dbb77   4 x 720         0         0         83 to 126           83 to 126
level_first_c90af0c8   4 x 720         0         0         82 to 129           82 to 129
level_first_d2283cdf   4 x 720         0         0         76 to 124           76 to 125
level_first_pair       8 x 720         0         0         81 to 126           81 to 126
level_first            8 x 720         0         0         79 to 125           79 to 125
level_carrier_f678e97c 4 x 720         0         0         77 to 130           75 to 130
level_carrier_c83dbb77 16 x 720        0         2         81 to 126           80 to 126
clean_first            8 x 720         0         0         85 to 120           85 to 120
clean_carrier          8 x 720         0         0         84 to 121           84 to 121
offset_045_first       8 x 400         1         0         84 to 120           83 to 120
offset_050_first       8 x 400         0         0         87 to 120           87 to 120
offset_055_first       8 x 400         0         0         86 to 120           86 to 120
offset_045_carrier     8 x 400         0         0         86 to 120           85 to 120
offset_050_carrier     8 x 400         0         0         86 to 119           86 to 119
offset_055_carrier     8 x 400         0         0         87 to 122           87 to 122
clean                  8 x 760         0         0         84 to 119           88 to 120
level                  8 x 756         0         0         81 to 126           83 to 124
offset_045             6 x 200         0         0         85 to 120           85 to 120
offset_050             6 x 200         0         0         88 to 120           88 to 120
offset_055             6 x 200         0         0         89 to 120           89 to 120
drift                  4 x 200         0         0         87 to 120           87 to 120
follow                 4 x 400         0         0         87 to 119           87 to 119
bench_noise            1 x 3,000       0         0         86 to 126           85 to 126
====================== =============== ========= ========= =================== ===================

In all, this tree's model lost 1 of the 71,040 packets of the ramp runs
and none of the 21,128 with the alternation, and the last candidate lost 2
and none. With seeds shifted by 100,000, this tree's model received every
packet of offset_045_first, offset_050_first and offset_055_first, and lost
packet 52 of offset_045_carrier draw 1 (channel 34, address 0x34ACEC0F,
+150 kHz, index 0.45), which we did not trace. The other shifted ramp runs
were not run on this tree's model, and none was run on any candidate.

What stays open
---------------

Packet 301 stays lost on this tree's model. A lock at two transitions is
what receives it, and the guard that the third transition gives against a
small pair right after a large step was not replaced by any of the tried
conditions. The two losses of the last candidate and the shifted loss of
offset_045_carrier draw 1 were not traced. The offset runs allow no error
in the address, and with the planned two errors packet 301 would open on
this tree's model, since its history at the last address bit holds one.
The shifted ramp runs other than the three named above were not run in
the time we had.
