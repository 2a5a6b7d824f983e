Search 11: the search mended for packets 150 kHz off lost at their start
========================================================================

Release 1.4's search (commit f16ae4a) lost about one packet in 30,000 at
150 kHz from the channel's centre with the first bit's frequency under the
ramp. This record gives the runs that show the loss, its cause on traces
of the bit-exact lane model, the mend that ``model/lane.py`` and
``rtl/demod_lane.sv`` now hold, and the runs of the mended lane. All runs
are ``tests/unit/lane/acquisition.py`` on the chip's own bins, every packet
judged.

New runs
--------

Six runs were added. Each sends 160 packets a draw, in eight rounds of 130
us whose twenty channels (the even ones, then the odd ones) begin within
10 us of each other, A 3.0, Length 0 to 4, no noise, the carrier exactly
150 kHz above or below the channel's centre, drawn per packet, and the
first preamble bit's frequency under the rising ramp. Their tables have
two entries at MAX_ERRORS 2:

- ``edge_045_first``, ``edge_050_first``, ``edge_055_first``: random valid
  addresses, modulation index 0.45, 0.5 and 0.55, 600 draws each (96,000
  packets).
- ``edge_045_first_pair``, ``edge_050_first_pair``,
  ``edge_055_first_pair``: the same with the entries 0x67363363 and
  0x398CC323, 25 draws each (4,000 packets).

So each modulation index gets 100,000 packets, and a loss of one in 30,000
shows with a probability of 96%. Both named addresses begin with 1 1 0 0 0
after the preamble, and 0x398CC323 holds only one pair of transitions in a
row.

On the model of commit 241a428 (release 1.4's search, that of commit
f16ae4a), with the new runs' definitions:

====================== ======== ===============================================
run                    packets  packets not received
====================== ======== ===============================================
edge_045_first_pair    4,000    5 lost (draws 1, 4, 8, 13 and 17), all at +150
                                kHz
edge_050_first_pair    4,000    5 lost (draws 4, 9, 12, 13 and 22), all at +150
                                kHz
edge_055_first_pair    4,000    none
====================== ======== ===============================================

The random-table runs were not run on release 1.4's model. The RTL of
commit 241a428 in the unit testbench's chain mode lost the same packets
as that model on the two draws that ``make acquisition-rtl`` takes
(edge_045_first_pair draw 1, packet completing at sample 17129 on RF 5;
edge_050_first_pair draw 4, sample 54808 on RF 28), with the cases that the
mended model wrote, which expect every packet.

Cause
-----

Traces of the search decisions on the lost packets' channels showed one
course. Under the ramp, the first bit's frequency and the carrier's offset
put every decision on one side, and the estimate begins to step only once
the alternation starts; by the preamble's last bit it is within about 60
sixteenths of the carrier. One transition's pair falls within LOCK_PAIR,
which counts two, but the next decision, the first address bit, is a bit
of a run whose pair is just over LOCK_PAIR (102 to 104, from the
intersymbol interference of 1 1 after the preamble), so the search does
not lock. Then, at the last bit of a run of equal address bits before a
transition, which turns less than the bit before it, the two totals
differ by 61 to 79 units. A change of STEP_CHANGE (60) or more steps the
estimate before the lock, and the pair of two such bits put the carrier
about 100 kHz from the estimate: on packet 141 of draw 4 of the probe run
at seed 90 below, to 0x398CC323 at +150 kHz, the estimate went from +554
to +157 and from +559 to +161 sixteenths. The transitions after each step stepped it back, but never
two in a row within LOCK_PAIR, and the address was decided without a bit
error and refused, since a match needs the lock.

A second course showed at -150 kHz at index 0.45: with the whole preamble
spent on finding the carrier, the estimate was within about 30 sixteenths
from the first address bit, but 0x398CC323 holds one pair of transitions
in a row, and the first of them had a pair of -98 against 96. Without two
such transitions in a row the search never locked.

Mend
----

A transition whose pair is within LOCK_PAIR, once four decisions in a row
were made on signal symbols, settles the estimate; the context's bit 127,
which was spare, keeps it until the estimate returns to zero (noise, a
total beyond a signal's reach, a weak bin) or the search locks. A settled
estimate steps only on a change of TRANSITION_MIN (160) or more, a
transition, and a settled search counts its next transition within
LOCK_PAIR as the third, whatever came between, and locks on it when the
energies are centred, as on any lock. The lane document gives the search
as it is now (sections Discriminator and offset, Symbol timing and Context
layout).

The forms were compared on two probe runs that are not in the tree, with
the edge pair runs' signal and tables at seeds 90 (index 0.5) and 91 (index
0.45 or 0.55 per packet), their draws run until stopped:

=========================================== ================ ===================
search                                      seed 90          seed 91
=========================================== ================ ===================
release 1.4                                 2 lost, 23 draws 5 lost, 20 draws
a change of 60 to 159 steps only where the  12 lost, 16       28 lost, 14 draws
two decisions differ                        draws
the settled step alone, no third count      none, 24 draws   1 lost, 22 draws
                                                             (the -150 kHz
                                                             packet above)
the mend                                    none, 40 draws   none, 40 draws
=========================================== ================ ===================

Far from the carrier the weaker bit of the preamble's alternation is
decided on the wrong side, so the second form kept the estimate from the
carrier, and it was dropped. The first RTL of the mend left out the third
count in its lock condition, and the chain mode found it: the RTL alone
lost one packet of offset_045_first draw 0. The RTL now locks as the model
does, and that draw and the two edge pair draws pass.

Runs of the mended lane
-----------------------

Every draw of every run, as ``make acquisition-full`` runs them, ran on the
model of commit 1638b69, which the later commits leave unchanged, in five
parts side by side, two to four jobs each. Every run received every
packet, 611,928 in 2,408 draws, with no OPEN that no packet explains:

====================== ======== ==== ========= ==== =========== ==========
run                    packets  lost misframed late unexplained deciding
                                                                sample
====================== ======== ==== ========= ==== =========== ==========
clean                  6,080    0    0         0    0           84 to 120
level                  6,048    0    0         0    0           82 to 126
offset_045             1,200    0    0         0    0           85 to 120
offset_050             1,200    0    0         0    0           87 to 120
offset_055             1,200    0    0         0    0           87 to 121
drift                  800      0    0         0    0           87 to 119
follow                 1,600    0    0         0    0           88 to 119
bench_noise            3,000    0    0         0    0           84 to 124
bench_noise_carrier    6,000    0    0         0    0           82 to 124
level_first_f678e97c   2,880    0    0         0    0           78 to 128
level_first_5db330b7   2,880    0    0         0    0           84 to 124
level_first_c83dbb77   2,880    0    0         0    0           83 to 126
level_first_c90af0c8   2,880    0    0         0    0           82 to 129
level_first_d2283cdf   2,880    0    0         0    0           76 to 124
level_first_pair       92,160   0    0         0    0           76 to 132
level_first            5,760    0    0         0    0           79 to 125
level_carrier_f678e97c 2,880    0    0         0    0           77 to 128
level_carrier_c83dbb77 11,520   0    0         0    0           81 to 126
level_carrier_8e89bed6 17,280   0    0         0    0           82 to 126
level_carrier_pair     46,080   0    0         0    0           76 to 129
clean_first            5,760    0    0         0    0           85 to 120
clean_carrier          5,760    0    0         0    0           85 to 121
offset_045_first       3,200    0    0         0    0           83 to 120
offset_050_first       3,200    0    0         0    0           87 to 119
offset_055_first       3,200    0    0         0    0           86 to 120
offset_045_carrier     3,200    0    0         0    0           85 to 120
offset_050_carrier     3,200    0    0         0    0           85 to 119
offset_055_carrier     3,200    0    0         0    0           87 to 122
offset_ends_first      32,000   0    0         0    0           80 to 122
offset_ends_carrier    32,000   0    0         0    0           82 to 121
edge_045_first         96,000   0    0         0    0           79 to 125
edge_050_first         96,000   0    0         0    0           81 to 125
edge_055_first         96,000   0    0         0    0           80 to 122
edge_045_first_pair    4,000    0    0         0    0           83 to 120
edge_050_first_pair    4,000    0    0         0    0           85 to 122
edge_055_first_pair    4,000    0    0         0    0           83 to 120
====================== ======== ==== ========= ==== =========== ==========

The three edge runs of random tables (288,000 packets) and the three edge
pair runs (12,000) are the new ones; at a loss of one in 30,000, 100,000
packets at each modulation index would show one with a probability of
96%.

``make acquisition-rtl`` on commit c5ec6e1 wrote the first draw of every
run and the listed harder draws, 47 in all, and sent them through the RTL
lane in the unit testbench's chain mode: 25,028 packets, each received by
the RTL in the model's bin set (``LANE CHAIN PASS``). The lane unit bench
(``tests/unit/lane/run.py``) passed, and ``make bench`` (``signoff run
--only lock,design,bench,coverage,mutants``) passed its five checks with
the figures of release 1.4: bench 17 of 17, latency 263 to 300 cycles,
spread at most 63 within a run, workload 40 packets in 41,466 cycles, lines
99.25% and branches 98.99%, mutants 29 of 30 and 18 of 20. ``make
check-cases`` passed, so the committed bench cases equal a fresh
generation with the mended model.

What is not shown
-----------------

The random-table edge runs were not run on release 1.4's model, so their
share of the one in 30,000 is not measured here; the pair runs show the
loss. The chip bench's receiver draws at the pads (run record search 10)
were not run again on this RTL. The RTL was compared with the model on
47 draws, not on every draw of every run. Only the RTL was run, not a
netlist.

Commands
--------

::

   tests/unit/lane/acquisition.py --jobs N --work DIR RUN ...
   make acquisition-rtl ACQUISITION_WORK=DIR ACQUISITION_JOBS=2
   tests/unit/lane/run.py --work DIR --cases DIR/cases --case edge_045_first_pair_1,edge_050_first_pair_4

The last, in a clone of commit 241a428 with the new runs' definitions,
ran release 1.4's RTL on the cases that the mended model wrote.
