Search 9: the search mended for packets lost at their start
===========================================================

The search of release 1.3 still lost packets at their start on the
bit-exact lane model, and the RTL, which equals the model, lost them at the
pads. This record gives the new ramp runs that show the losses, the changes
of the search that were tried on the model alone, the mend that commit
f16ae4a puts into ``model/lane.py`` and ``rtl/demod_lane.sv``, and the
runs of the mended lane. All runs are ``tests/unit/lane/acquisition.py``
on the chip's own bins, with every packet judged.

New runs
--------

Three runs were added and one enlarged, so that losses of about one in
30,000 and one in 45,000 show:

- ``offset_ends_first`` and ``offset_ends_carrier``: as offset_045, with
  the first bit's frequency or the bare carrier under the ramp, the
  modulation index of each packet drawn from 0.45 and 0.55, 80 draws of 400
  packets each (32,000).
- ``level_carrier_pair``: the model document's level with the bare carrier
  under the ramp and the entries 0xF678E97C and 0x5DB330B7, 64 draws of 720
  (46,080).
- ``level_first_pair``, the same with the first bit held: 128 draws in
  place of 8 (92,160).

On the model of commit b02e513 (release 1.3, whose search equals that of
commit a57dc90):

====================== ======== ===================================================
run                    packets  packets not received
====================== ======== ===================================================
offset_ends_first      32,000   2 lost (draw 41 packet 394, draw 44 packet 172,
                                both at 150 kHz, index 0.45)
offset_ends_carrier    32,000   2 lost (draw 30 packet 352, index 0.55; draw 45
                                packet 25, index 0.45)
level_first_pair       92,160   draw 111: packet 534 (0x5DB330B7) misframed, and
                                packet 576, behind it on channel 16, lost
level_carrier_pair     46,080   none
====================== ======== ===================================================

The older runs lose, on the same model, packet 301 of offset_045_first
draw 6, 6 packets and 1 misframe of level_carrier_8e89bed6, and 2 packets of
bench_noise_carrier (run records search 7 and 8).

Causes
------

Traces of the lost packets, visit by visit on the model, showed four
causes.

- Steps on equal bits before the lock. A small change of the totals right
  after a transition, or for a second decision in a row, stepped the
  estimate; on the address's runs of equal bits such a pair measures the
  deviation and not the carrier. Packet 301 of offset_045_first draw 6 is
  lost this way (run record search 7).
- The first pair after the weak bins of a ramp. The symbol that follows a
  weak bin is no signal, but its total stayed in the context, and the pair
  of it and the first bit was judged a signal, stepped the estimate and
  counted as a transition. The two packets of bench_noise_carrier and two of
  level_carrier_8e89bed6 are lost this way (run record search 8).
- No three transitions in a row after the preamble. Address 0xB1EF0F8C
  holds at most two transitions in a row, so the lock has to come on the
  preamble. At 150 kHz and index 0.45 with the ramp's carrier, the estimate
  and the timing were found only at the preamble's end, and no lock came.
  Medium changes of 60 to 160 on equal bits then stepped the estimate away.
- A match on a history of a quiet channel. The search locked on the fifth
  preamble decision, and the 32 decisions of the history, mostly made on
  symbols with weak bins before the preamble, came within two errors of an
  entry. Packet 534 of level_first_pair draw 111 and packet 382 of
  level_carrier_8e89bed6 draw 12 were misframed this way, and the slot
  then missed the packets behind them on its channel.

Candidates
----------

Each candidate changed the model alone and was run first on the draws
that lost packets, then on every run.

=============================================== =====================================================
change of the search                            result
=============================================== =====================================================
a transition steps only where its two decisions offset_045_first draw 6: 221 of 400 lost, since at
differ                                          150 kHz the two totals of a transition often share
                                                a sign before the estimate is found
only changes of 160 or more step                offset_045_first draw 6: 11 lost
small changes step only with a timing move      offset_045_first draw 6: none lost
pending (A3)
A3, and a quiet symbol keeps -1024 (B)          every run: 3 lost of offset_ends_carrier (two of
                                                them received before), and the misframe of
                                                level_carrier_8e89bed6 draw 12 with its 4 followers
B, and medium changes step only where the       offset_ends_carrier draws 30, 45, 51 and 72: 8
decisions differ or a move is pending           lost; offset_045_first draw 6: 1 lost
B, and a transition within LOCK_PAIR counts two offset_ends draws received; level_carrier_c83dbb77
(E)                                             draw 9 packet 106 lost to a lock on the ramp's first
                                                two transitions, 44 kHz off
E with the transition's change at least 320     offset_ends_carrier draws 51 and 72 lost
E from four signal decisions in a row on, and   every run receives every packet (below)
a match only after 32 (G)
=============================================== =====================================================

The mend
--------

Commit f16ae4a is candidate G, in the model and the RTL:

- A change of the totals below 60 steps the estimate, as the second
  decision in a row or right after a transition, only while one of the
  search's energy comparisons leads, that is while a timing move is
  pending. The preamble seen half a symbol off gives such pairs with the
  timing off, and equal bits seen on time with the timing centred.
- A symbol that holds a weak bin or follows one keeps -1024 as its total,
  beyond the signal limit, so the pair it begins is no signal.
- The search counts the decisions in a row on symbols that hold no weak bin
  and follow none, up to 32, in the whitening field, whose bit 6 now marks
  the first visit after a packet (a packet's end writes 0x40). From four
  such decisions on, a transition whose pair is within LOCK_PAIR counts two,
  so two such transitions in a row can lock.
- A match opens only at 32 such decisions, so no decision of the history
  was made on a quiet channel or a ramp.

In the RTL this adds a 6-bit saturating count and a select in stage 2, the
-1024 select of the kept total in stage 3, two flops a lane
(``stage2_quiet``, ``stage2_heard``) and one term of ``apply_match``. No
context bit is added. Its timing at 144 MHz is not yet measured on a
layout.

Results
-------

Every draw of every run of ``make acquisition-full`` on the mended model,
311,928 packets in 533 draws, with level_first_pair in three parts side by
side, 2 jobs each: no packet lost, misframed or late, and no OPEN that no
packet explains. The lane document (section Verification) gives each run.
The deciding sample lies 76 to 132 samples after the completing sample,
within the window of 72 to 144.

With seeds shifted by 100,000, the mended model received every packet of
offset_045_carrier, offset_055_carrier, offset_045_first, offset_050_first,
offset_055_first, offset_050_carrier, level_first_5db330b7,
level_first_f678e97c, the first 24 draws of offset_ends_carrier,
level_carrier_8e89bed6, level_carrier_c83dbb77, clean_first,
clean_carrier, level and level_first (87,488 packets), packet 52 of offset_045_carrier draw 1,
which the search of release 1.3 lost, among them.

``make acquisition-rtl`` sent 39 draws (23,748 packets) through the RTL
lane in the unit testbench's chain mode, the four draws above that lost
packets among them, and the RTL received every packet in the model's bin
set (LANE CHAIN PASS). The lane's unit testbench passed.

The bench cases were made again, since their expected stamps follow the
model. ``make check-cases bench`` passed: the bench 17 of 17, coverage
99.25% of lines and 98.99% of branches, mutants 29 of 30 and 18 of 20
(survivors 4, 104 and 108), latency 263 to 300 cycles over every run, a
spread of up to 63 within a run and 41,466 cycles for the workload's 40
packets.

Not run: the chip bench's receiver draws at the pads
(``scripts/receiver_draws.py``) on the mended RTL, and a layout of it.
