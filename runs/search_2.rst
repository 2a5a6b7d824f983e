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

The lane was not changed for it. The draw can be written again with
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
