Search 2: the receiver cases at the pads, before and after the search's mend
============================================================================

The losses that were reported on the chip before the search's mend (run
record search 1, section Results) were larger than the bit-exact lane model
showed, so we ran eight draws of each of the chip bench's receiver cases
through the chip bench at its pads, on the RTL with the mend and on the RTL
before it, and sent the same samples through both versions of the lane
model. Neither the reported rates nor any loss beyond the model's appeared.
In 40 draws the RTL lost exactly the packets that its own model lost, and
stamped every other packet from the model's deciding bin set. Before the
mend one packet of 24,000 at the model document's level was lost, and
after it one other packet of those 24,000 was lost. No clean packet and no
packet 150 kHz off was lost on either RTL.

Draws
-----

Draw k of a case is the case's maker in the case generator at the case's
seed plus 1,000 k, with the band's noise seeded from it as for the committed
case. Draw 0 is the committed case, and draw 0 of the offset case was
compared equal to ``tests/cases/offset`` word for word. The offset case was
also drawn at modulation index 0.45 and 0.55, set on every packet after the
draw, so draw k at each index carries the same packets, starts, carriers and
phases as at 0.5.

=========== ======= ========= ========================================================
case        seed    packets   traffic
=========== ======= ========= ========================================================
clean       19      720       no noise, A 2.2 to 2.7 LSB, 20 channels a round of 130 us,
                              both entries at MAX_ERRORS 0
noise       18      3,000     A 2.2 LSB, 2.0 LSB² of noise, all 40 channels a round of
                              120 us, MAX_ERRORS 2
offset      20      160       no noise, A 3.0 LSB, carriers 150 kHz above or below, 20
                              channels a round of 130 us, MAX_ERRORS 2
=========== ======= ========= ========================================================

The noise case carries 3,000 packets on all 40 channels, not the 576
packets on twelve channels of the reported runs, whose format is that of the
scratch draws of run record search 1. Its draws therefore hold about five
times as many packets as a reported draw.

The RTL after the mend is that of commit bee98f7, whose ``rtl/`` equals
that of commit 8aafec3. The RTL before it is ``rtl/`` of commit d5b6e78, which
differs only in ``demod_lane.sv``. Both were built into the bench of this
tree, since the bench reads the same pads and cases at both commits and
differs only in the latency run's bound. Each bench got its own
``expect.mem`` for a draw, with the deciding bin sets of the lane model of
its own RTL (``model/lane.py`` of the same commit), because the bench holds
every stamp to them. With the mended model's files the RTL before the mend
receives all 160 packets of the committed offset case but fails that check
on 9 of them::

   BENCH FAIL at 1172.194 us: offset packet 4 (channel 16): stamp 76 cycles after the deciding bin set, expected 111 or 112

The model column counts the packets that ``deciding_samples`` does not open,
as in the case generator.

Results
-------

Every bench run other than the two below passed. In no run did the bench
report a packet wrong, unexpected, stamped outside the host's window or off
its model's deciding bin set, and neither model gave an OPEN that no packet
explains. Lost packets are counted per draw.

Clean, 720 packets a draw and 5,760 in all:

====== ======= ============= ============ ============= ============
draw   seed    pads, before  pads, after  model, before model, after
====== ======= ============= ============ ============= ============
0      19      0             0            0             0
1      1019    0             0            0             0
2      2019    0             0            0             0
3      3019    0             0            0             0
4      4019    0             0            0             0
5      5019    0             0            0             0
6      6019    0             0            0             0
7      7019    0             0            0             0
total          0             0            0             0
====== ======= ============= ============ ============= ============

Model document's level (noise), 3,000 packets a draw and 24,000 in all:

====== ======= ============= ============ ============= ============
draw   seed    pads, before  pads, after  model, before model, after
====== ======= ============= ============ ============= ============
0      18      0             0            0             0
1      1018    0             0            0             0
2      2018    0             0            0             0
3      3018    0             0            0             0
4      4018    0             0            0             0
5      5018    1             0            1             0
6      6018    0             1            0             1
7      7018    0             0            0             0
total          1             1            1             1
====== ======= ============= ============ ============= ============

150 kHz off (offset), 160 packets a draw, the same at each index:

====== ======= ======== ============= ============ ============= ============
index  draws   packets  pads, before  pads, after  model, before model, after
====== ======= ======== ============= ============ ============= ============
0.5    0 to 7  1,280    0             0            0             0
0.45   0 to 7  1,280    0             0            0             0
0.55   0 to 7  1,280    0             0            0             0
====== ======= ======== ============= ============ ============= ============

No draw of the offset case lost a packet at any index on either RTL or
model, so the table gives the totals. The 24 offset draws were also run on
the RTL before the mend with the bench's own seed at 2, which moves its reset
points and straps. None lost a packet.

The two lost packets, as the script printed them::

   BENCH noise_5 before: FAIL, lost 1 of 3000, wrong 0, unexpected 0, late 0, off the deciding bin set 0 (16 s)
     lost packet 1382: channel 39 address 8e89bed6 entry 0 amplitude 2.20 offset +16.8 kHz index 0.5 completing 397799, the model lost it too
   BENCH noise_6 after: FAIL, lost 1 of 3000, wrong 0, unexpected 0, late 0, off the deciding bin set 0 (16 s)
     lost packet 1326: channel 37 address 8e89bed6 entry 0 amplitude 2.20 offset -4.3 kHz index 0.5 completing 386102, the model lost it too

The loss in noise draw 5 before the mend is the third cause of run record
search 1. The pairs of the first symbols, which held or followed weak bins,
moved the estimate from zero to -531 in two symbols, the search locked on
it at -459, and every total then decided a one. The mend receives the packet.

The loss in noise draw 6 is new with the mend, and the RTL before it
received the packet. We traced it on the model. The first preamble symbols
follow a weak bin, so the mended search counts them as no signal and locks
two symbols later than before (frame 15963 instead of 15955). The lock's
eighth symbol, where the align vote is cast, then decides address bit 1.
Bits 1 and 2 of 0x8E89BED6 are both one, so the frequency stays at its
deviation past the centre, and the phase-1 energy leads phase 0 by 6 (59
against 53). The align moves the timing one sample later, the next four
totals are 87, -70, 49 and -98 units against about 130 before, the estimate
walks to +361, and the bit history misses the address by more than two
bits. Before the mend the eighth symbol was the preamble's last, where the
bits alternate and phase 0 led (53 against 39), and no move was made. The
mended model's visits at the strobe::

   frame  phase  energies            offset  total  lock
   15991  2 -> 3 [53, 59, 28, 24]        44    253     8
   15996  2 -> 3 [54, 21, 27, 48]        44     87     9
   16000  2 -> 3 [51, 18, 29, 48]        44    -70    10
   16096  2 -> 3 [42, 39, 44, 55]       361     -3    34

The lane was not changed for it in these runs. Section The align mend
gives the cause and the mend. The draw can be written again with
``scripts/receiver_draws.py draw noise 6``.

So the mend receives the one packet that these draws lost before it and
loses one other, and no loss at the pads lies outside the model. The
reported rates were not reproduced.
Before the mend the pads lost no clean packet in 5,760, against one or two
of 720 in five draws of eight, and no packet 150 kHz off in 1,280 at 0.5 or
2,560 at 0.45 and 0.55, against two to five of 160 in three and six draws
of eight. At the level they lost one of 24,000, against one or two of 576
in four draws of eight. Where those losses came from is not established by
these runs.

Commands
--------

The benches were built with sign-off's Verilator flags from the files of
the design description, the bench's pad and cell models in
``tests/unit/infra/models`` and the kit's SRAM models::

   git worktree add --detach build/premend d5b6e78
   scripts/receiver_draws.py build --rtl rtl --out build/bench_after --jobs 3
   scripts/receiver_draws.py build --rtl build/premend/rtl --out build/bench_before --jobs 3
   scripts/receiver_draws.py draw CASE K [--index 0.45] \
       --bench before:build/bench_before/bench:build/premend/model/lane.py \
       --bench after:build/bench_after/bench:model/lane.py

The 40 draws ran three at a time in 13 minutes on a machine loaded to about
15 on 15 cores. A draw took 130 to 153 s at the level, 69 to 81 s clean and
13 to 20 s at 150 kHz, most of it in the bit-exact models. The channeliser
and the first lane model took 46 to 102 s in the clean and level draws, and
the second lane model 5 to 19 s on the same bins. One bench run took 14 to
23 s at the level, 7 to 10 s clean and 1 to 3 s at 150 kHz. The bench built
by the script passes the committed offset case (2.3 s). With one packet
left out of the band of offset draw 0 and kept in its ``expect.mem``, the
model and the bench both reported exactly that packet lost.

What is not shown
-----------------

Eight draws would show a loss rate near the reported one at the level but
cannot resolve one of 1 in 24,000, so one packet lost before and another
after does not show that the mend changed the rate at the level. The model
column is the search's decision alone and does not check a packet's CRC,
which the bench does. The
bench prints at most 40 failures, so a run that lost more would list only
those (the script says how many it could not name). The draws at 0.45 and
0.55 reuse the packets of the draws at 0.5 and are not independent of them.
The benches were built by the script and not by sign-off, with the
project's pad and cell models, and only the RTL was run, not a netlist. The
noise draws follow the bench's noise case and not the twelve-channel format
of the reported runs, which we did not run at the pads.

The align mend
--------------

The loss in noise draw 6 came from the align, which was judged at a fixed
count of symbols after the lock, while the lock's own time varies. We
counted where it fell on the model in that draw. The mended search locked
at the second to the seventh preamble bit, at the third for 1,748 of the
3,000 packets, so the align fell on address bits 0 to 5, and on bit 1 for
those 1,748. Bits 1 and 2 are equal in both of the case's addresses
(0x8E89BED6 and 0x71764129), and at bit 1 the align moved the timing for
859 of the 1,748 packets, against 89 of 284 at bit 0 and 179 of 555 at
bit 2, whose next bits differ. Packet 1326 was one of those moves.

The align is now judged once, at the first decision from the lock's eighth
symbol on that ends three alternating decisions, on the comparison read at
the visit of phase 1, where the phase-1 energy still holds the previous
symbol's sample (lane document, section Symbol timing). The model and the
RTL changed alike. The comparison is kept in context bit 113, the earlier
vote, which a lock never used, and the judged flag in bit 103, the lowest
bit of the transition count, which is zero while locked. The change adds no
flop. Synthesised alone with Yosys (``synth -flatten``, ``dfflibmap`` and
``abc`` on the slow library, ``hilomap``, two entries) the lane has 8,221
cells against 8,140 before and 129,153 um² against 128,648 (0.4%), with
1,270 flops in both. It was not timed.

In noise draw 6 the lock now judges the align at address bit 1, because the
preamble's last bit and address bits 0 and 1 alternate, on the energies read
at frame 15990 (53 at phase 0 against 43 at phase 1), and makes no move.
The phase-1 energy of 59 that moved it before is read at the strobe and no
longer counts. The totals of alternating bits stay near 130 and the packet
opens at frame 16111. The energies are those after each visit, as above::

   frame  phase  energies            offset  total  lock
   15990  1 -> 2 [53, 59, 11, 24]      -15            7
   15991  2 -> 3 [53, 59, 28, 24]       44    253     8
   15995  2 -> 3 [48, 54, 21, 28]       44    115     9
   15999  2 -> 3 [48, 51, 18, 27]       36   -131    10
   16003  2 -> 3 [51, 48, 14, 29]       34    127    11

On the same packets the align at bit 1 now moves 688 of the 1,748, and the
others are judged at bit 0 (85 of 284 moved), bit 4 (386 of 952) and bit 5
(6 of 16). Over the acquisition runs of the lane document the lock came at
the second to the last preamble bit and every packet that opened had its
align judged, between address bits 0 and 25.

=================================== ================ ================
model, ``make acquisition``         before the mend  after it
=================================== ================ ================
bench_noise (noise draw 6), lost    1 of 3,000       0 of 3,000
bench_noise, deciding sample        81 to 127        87 to 124
clean, lost                         0 of 6,080       0 of 6,080
clean, deciding sample              84 to 126        86 to 120
level, lost                         0 of 4,536       0 of 6,048
                                    (draws 0 to 5)
every other run, lost               not run          0 of 6,000
every run, deciding sample          not run          82 to 126
=================================== ================ ================

The lane document gave 81 to 131 over every run before the mend, from an
earlier run of the same tree. We stopped our own run before the mend after
the sixth level draw.

We ran the 40 draws above again through the chip bench at its pads on the
RTL of commit 03d9336, built as in section Commands, with that commit's
model, and eight more noise draws (k = 8 to 15, seeds 8018 to
15018). Every bench run passed, and neither the bench nor the model lost a
packet:

============================== ======= ======== ========== ===========
case                           draws   packets  pads lost  model lost
============================== ======= ======== ========== ===========
clean                          0 to 7  5,760    0          0
noise                          0 to 15 48,000   0          0
offset, index 0.5              0 to 7  1,280    0          0
offset, index 0.45             0 to 7  1,280    0          0
offset, index 0.55             0 to 7  1,280    0          0
============================== ======= ======== ========== ===========

The 48 draws ran three at a time in 12 minutes. A noise draw took 90 to
102 s, of which the model took 63 to 79 s and the bench 12 to 19 s.

Noise draw 6 is now a run of the acquisition script (bench_noise), made by
the same code as ``scripts/receiver_draws.py``, so ``make acquisition``
fails if the loss returns, and ``make acquisition-rtl`` sends it through the
chain mode of the lane unit testbench. On the tree before the mend the run
loses packet 1326 and fails. The RTL before the mend, sent through the chain
mode on the draw as the mended model writes it, misses packet 1326 as well
and decides 277 other packets a bin sample away from the mended model, so
that check fails too. On the mended RTL the chain mode received every packet
of ``make acquisition-rtl`` (7,428) and of every draw of every run (21,128)
as the model did, in 22 minutes on one process for the latter.

What the mend leaves open. An address that gives no three alternating
decisions after the lock's eighth symbol and before its last bit gets no
align, and its stamp can then lie a bin sample early. No packet of the
acquisition runs lacked it, and the draws at the pads were not counted. In
noise at the model document's level one sample moves an energy by as much
as 16 (43 to 59 at frame 15990 above), against the align's margin of 4, so
the align can still move on noise alone, and an equal run more than two
symbols back still weighs in the averages. The noise draws use only the
case's two addresses, so they test the align on one pair of bit patterns.
The model before the mend lost none of the 24,000 packets of noise draws 8
to 15 either (deciding samples 80 to 128, against 83 to 128 after), so
beyond draw 6 these draws do not tell the two apart, and they were not run
on the RTL before the mend.

The held estimate
-----------------

The lane of commit 662356a also holds the offset estimate from the lock to
the end of the packet (lane document, section Discriminator and offset,
and run record level 1). We ran the 48 draws of the previous section again
through the chip bench at its pads on the RTL of commit 8ae73c7, built as in
section Commands, with that commit's model. Every bench run passed, and
neither the bench nor the model lost a packet:

============================== ======= ======== ========== ===========
case                           draws   packets  pads lost  model lost
============================== ======= ======== ========== ===========
clean                          0 to 7  5,760    0          0
noise                          0 to 15 48,000   0          0
offset, index 0.5              0 to 7  1,280    0          0
offset, index 0.45             0 to 7  1,280    0          0
offset, index 0.55             0 to 7  1,280    0          0
============================== ======= ======== ========== ===========

No bench reported a packet wrong, unexpected, late or off the model's
deciding bin set, and the model gave no OPEN that no packet explains. The
draws ran in two sequences, one for the noise case and one for the rest,
each on its own core of a loaded machine, in 37 and 26 minutes. The model
took 67 to 180 s on a noise draw and the bench 12 to 32 s.

On the model the acquisition runs changed as follows with the held
estimate (``make acquisition``, both times every packet received):

=================================== ================ ================
deciding sample                     align mend alone both mends
=================================== ================ ================
bench_noise                         87 to 124        86 to 126
clean                               86 to 120        84 to 119
level                               82 to 126        82 to 126
every run                           82 to 126        82 to 126
=================================== ================ ================

The held estimate moved the deciding bin set of 10 packets of the committed
cases by one bin sample (8 earlier, 2 later) in ``make cases``, which the
bench then holds every stamp to. In the chain mode of the lane unit
testbench the RTL of commit 8ae73c7 received every packet of ``make
acquisition-rtl`` (7,428, in 10 minutes) and of every draw of every run
(21,128 in 43 draws, in 26 minutes on one process) as its model did, each in
the model's deciding bin set. We also read the judged flag of the context
at every visit of the bit-exact model over the acquisition runs, with a
scratch loop outside the tree. Every lock that opened a packet judged its
align, between address bits 0 and 25, on the lane of commit 5cd285d and on
that of commit 662356a alike.
