Demodulator lane
================

Each of the three ``demod_lane`` instances receives BLE 1M packets on up to
14 channels, one slot per channel. The transform sends the lane one bin
sample per slot per frame, so each channel is seen at 4 Msps, four samples
per symbol. The lane keeps no per-channel state in flops. A slot's whole
receiver state is a 128-bit context in two ``blerx_sram_64x64`` macros
(LnA holds bits 63:0 and LnB bits 127:64, at address = slot), read once and
written back once per visit. The lane is never stalled and issues at most
one event every two cycles.

The lane is built from three modules:

================== ============================================================
module             contents
================== ============================================================
demod_lane         input alignment, context memories, recurrence, events
lane_cordic        phase of each bin sample, four time-shared CORDIC units
lane_access_match  ``AA_PER_LANE`` access-address comparators beside stages 1, 2
================== ============================================================

Schedule
--------

The lane keeps its own cycle parity. Context reads go out in even cycles and
write-backs in odd cycles, and frames have even lengths, so the parity holds
from frame to frame. A bin can arrive on either parity. The CORDIC folds it
and registers it in its entry register at the end of an odd cycle, straight
from the ports when it arrived in that cycle, or from the lane's input
register when it arrived in the even cycle before. The first rotation runs in
the next even cycle, which we call ``s``. From there the schedule is fixed:

====== ======================================================================
cycle  step
====== ======================================================================
s      sample in the entry register, rotation 0
s+1    CORDIC rotations 1 to 7, two per unit, one unit per two cycles
s+5    read request registered from the slot number in CORDIC unit 2
s+6    context read (even cycle)
s+8    registered read data and the finished angle meet, discriminator,
       timing moves, address errors of the 31 history bits that the next
       decision keeps
s+9    timing, bit decision, offset step, whitening, CRC, byte assembly,
       address match with the decided bit
s+10   packet control, event, new context into the write register
s+11   context write-back (odd cycle), event on the ports
====== ======================================================================

Only the per-sample recurrence lies between the read and the write-back,
and the CORDIC runs while the context is read, because the phase does not
depend on the context. Three contexts are in flight in the lane's own
registers (stage 1, stage 2 and the write register). A bin reaches the
event ports 12 or 13 cycles after it arrived, depending on its parity.

Two visits of one slot are a frame apart (at least 28 cycles), far more
than the 11 cycles from read to write-back, so a read never meets its own
slot's pending write-back. The RTL checks this with an assertion at every
read, and another assertion checks that bins for the lane are at least two
cycles apart.

Each slot has two flags in flops, both cleared by ``rst_n`` and
``lane_clear``: written and open. Until its first write-back
a slot's context reads as all zeros, which is an idle search, because the
macros hold random data after power-up and after BIST. ``lane_clear`` also
drops every sample in flight, so no write-back follows it.

Demodulation
------------

Phase
~~~~~

``lane_cordic`` takes ``bin_i`` and ``bin_q`` (12 bits) and returns the
angle in 1/1024 turn. A negative I folds the vector by half a turn, using
the ones' complement in place of the negation, then eight vectoring
rotations (arctangents of 2^0 to 2^-7 in 1/4096 turn) bring the residual
below 0.5 degree. The fold is made ahead of the entry register, so the first
rotation starts from a register. The x and y paths are 14 bits wide. The four
units each take a sample from their predecessor (the first unit from the
entry register) at the end of an even cycle and run their second rotation in
place at the end of the odd cycle. Each unit keeps two copies of the lane's
parity, reset and toggled alike, for its input multiplexers. An assertion
checks that they agree with the lane's parity.

Discriminator and offset
~~~~~~~~~~~~~~~~~~~~~~~~

The frequency of a sample is its angle minus the previous sample's angle
minus the offset estimate, in 1/1024 turn per sample. At modulation index
0.5 the deviation of 250 kHz is 64 units (22.5 degrees) per sample. The
lane adds the frequencies of the four samples of a symbol, which is the
phase change across the symbol (about 256 units for a run of equal bits and
about 130 for alternating bits in the chip's bins, with Gaussian BT 0.5).
A carrier 150 kHz off adds 38 units a sample, or 154 a symbol.

The offset is estimated only while the search looks for a preamble, and it
is held from the lock (Symbol timing) to the end of the packet. The sum of
two consecutive symbol totals (the pair) is eight times the offset error
where the two symbols carry opposite bits. On the alternating bits of the
preamble this holds at any sample timing, because the phase returns to its
start every two symbols, so the estimate can be found before the timing is.
The difference of the two totals does not depend on the offset, and the
lane takes a change of 160 units or more, with both totals within 640
units, as a bit transition. A symbol of five samples (Symbol timing) at
modulation index 0.55 on a carrier 150 kHz off turns by about 545 units
before the estimate has found the offset.

Before the search locks to a preamble, the estimate moves by the pair in
sixteenths of a unit, which is half the error, but only where the pair can
measure the offset. Two symbols of equal bits give totals that differ by
little and a pair of twice the deviation, so they would move the estimate
by half the deviation, away from the carrier. This happens where a
transmitter holds the first preamble bit's frequency under its ramp, and
on the address's runs of equal bits while the search is still unlocked. So
the pair moves the estimate only where it puts the carrier within 176 kHz
(the estimate plus twice the pair within 720 sixteenths), and where its two
totals differ by 60 units or more. A smaller change moves it only for the
second decision in a row or for the decision right after a transition, and
only while the energies hold a timing move pending (section Symbol
timing). The smaller changes that measure the offset come from the
alternating preamble seen half a symbol off or nearly so, whose totals
cancel within each symbol and differ by little symbol after symbol, and
with the timing that far off one of the search's energy comparisons leads.
Equal bits seen on time give the same small change with the timing
centred, and then no move is pending, so the address's runs of equal bits
do not step the estimate. The timing can only find the centre once the
estimate is close, because a large offset error gives every phase the same
energy. A lone small change ahead of any transition, as at a held first
bit, leaves the estimate where it is.

A transition whose pair is within 96 units, once the search has made four
decisions in a row on symbols that hold no weak bin and follow none,
settles the estimate, and it stays settled until the estimate returns to
zero or the search locks. A settled estimate moves only on a change of 160
units or more, a transition. Equal bits of the address differ by up to
about 80 units, since the last bit of a run before a transition turns less
than the one before it, and the pair of two such bits puts the carrier
about 100 kHz from a settled estimate. Such steps walked the estimate away
from a carrier 150 kHz off after a preamble that had not locked, and the
search then never locked on the address.

The total that the context keeps for the next pair is corrected by the
estimate's move, as if the new estimate had made it, so that every pair
measures the error of one estimate, and each step halves it. A symbol that
holds a weak bin or follows one keeps -1024 instead, beyond the signal's
640 units, so that the pair it begins is no signal either. Under a ramp the
first symbol after the weak bins holds a part of the first bit, and a pair
of it and the first bit would move the estimate by about half the
deviation. The estimate
returns to zero on noise (a centre energy near its clip level), on a total
beyond 640 units, and on a symbol that holds a weak bin or follows one. A
quiet or noisy channel therefore leaves no stale value, and every preamble
starts from zero. In the channeliser model's bins of noise alone at the
model document's level, 85% of the bins are weak and one symbol in 200 has
none, so the noise of a quiet channel seldom gives two such symbols in a
row. From zero, a carrier 150 kHz off is within 10 kHz after four steps.

While the search is locked, the estimate does not move, and the match
carries it into the packet. The lock comes on the preamble and lasts over
the address, where the pair no longer measures the offset, because runs of
equal bits give the two totals of a pair different intersymbol
interference. On one packet at the model document's level an isolated 1
gave 74 units and the 0 after it -238, and a step on that pair alone moved
the estimate by 20 kHz. Steps on such pairs walked the estimate 70 kHz from
the carrier over the address and misframed the packet (run record level 1).
Held, the estimate lies 6.4 kHz RMS from the carrier at the match over the
18,432 packets of that record's draws, against 12.2 kHz with a step of a
quarter of the error at each transition. A carrier drifting by 400 Hz/us
moves about 13 kHz over the address and about 29 kHz more over the 72 bits
after it in the longest packets of the drift run (section Verification),
which receives every packet. When the lock ends without a match, the
estimate returns to zero. The estimate is clamped at 40 units (156 kHz).

A weak bin is one whose IQ pair (section PDU, CRC and tone) is within one
LSB of zero in both halves, that is a bin within about 6 LSB of zero. The
bins of a quiet channel lie within 3 LSB and carry the phase of leakage
from other channels. At the model document's level a packet gives bins of
about 50 LSB and the noise alone about 6 LSB RMS.

Symbol timing
~~~~~~~~~~~~~

The sample phase (0 to 3) marks the symbol centre at 0, and the bit is
decided on the total that ends at phase 2. Four energy accumulators keep
the average of the clipped frequency magnitude at each phase, which is
largest at the centre because the frequency crosses zero at symbol
boundaries. The timing moves only at phase 0. A move later repeats phase 0
(a symbol of five samples) and a move earlier skips phase 1 (a symbol of
three samples), and the accumulators rotate with it. Each symbol therefore
still gets exactly one decision.

In a packet the bit is decided on the total over phases 3, 0, 1 and 2,
whose centre lies between phases 0 and 1. The timing therefore moves later
when phases 1 and 2 together exceed phases 0 and 3 by the margin, and
earlier when phases 0 and 3 exceed phases 1 and 2 by it. At the right
timing the two sums are equal. Search compares opposite phases instead. It
moves later when phase 2 exceeds phase 0 by the margin and earlier when
phase 3 exceeds phase 1, which keeps the largest energy at phase 0 or 1.
That is where the total ending at phase 2 is largest (about 130 units on
alternating bits, against about 65 with the largest energy at phase 3 and
45 at phase 2), and a centre opposite phase 0 moves too. In search a weak
bin adds nothing to its accumulator, so the energies of a quiet channel
decay to zero and a preamble builds them up from there.

Search moves only where its comparison holds twice: at phase 0, where the
move is made, and at the visit before it, where the compared energies
differ in age the other way. The later move needs phase 2 above phase 0 at
phase 2 as well, where the energy of phase 0 is the newer one, and the
earlier move needs phase 3 above phase 1 at phase 3. Each visit casts its
vote into the context, and phase 0 clears both. While the energies rise
from a quiet channel or fall from noise, the newer energy leads at one of
the two visits and not at the other, so the timing waits until they have
settled. A later move repeats phase 0 with the votes cleared, so the search
moves at most one sample a symbol.

The search locks at the third transition in a row when the pair is within
96 units (an offset error within 12 units), both of its totals are within
256 units, the centre energy is below 80, neither energy comparison leads,
and phases 0 and 1 together exceed phases 2 and 3 by 24. The third
transition is often the preamble's last one, and there the timing can
still be one move short, with its move due at the next phase 0. The lock
therefore judges the energies as that pending move will rotate them, and
makes the move itself at that phase 0. A transition whose
pair exceeds 256 units counts as the first of a row, so the pair before the
lock must be within 256 units as well. The estimate halves its error at
each step, so on a true preamble each pair is about half the one before
it, and its totals lie near 130 units (165 in a symbol of five samples). A
wrong estimate, on the other hand, puts every total of the
preamble on one side. No transition then corrects it, and a lock on it
would hide the packet's address, so the limit on the two totals keeps a
pair that happens to be small, from noise and the packet's first symbol,
from locking. The lock lasts 44 symbols, which covers the rest of the
preamble and the 32 address bits. The energies are still averaged while it
lasts, so the packet loop starts from them after the match. Noise, a total
beyond 640 units and a symbol that holds or follows a weak bin end the lock
early.

An access address may hold no three transitions in a row after the
preamble (0xB1EF0F8C holds none), so a lock that needs three needs them on
the preamble, and at 150 kHz with the bare carrier or the first bit's
frequency under the ramp the estimate and the timing are not always found
by then. A transition whose pair is within 96 units therefore counts as
two, so that two such transitions in a row can lock, with the same tests
of the totals and the energies, once the search has made four decisions
in a row on symbols that hold no weak bin and follow none. Once the
estimate is settled by such a transition, the next one counts as the
third, whatever came between, since an address may hold no two
transitions in a row either, and the settled estimate has not moved
since, but on transitions. Those four keep
the first symbols after a ramp out, where a small pair of partial totals
would lock on a wrong estimate. The search counts such decisions up to 32
in the whitening field (section Context layout).

An address match opens a packet only while the search is locked, and only
when each of the last 32 decisions was made on a symbol that holds no weak
bin and follows none. The history then holds no decision of a quiet
channel or of the ramp, so noise whose decisions happen to come within two
errors of an entry opens nothing, and neither does a lock early in a
preamble whose history still holds the quiet channel before it.

While locked the timing holds, because runs of equal bits in the address
give the energies no centre to hold to, with two exceptions, the move that
was pending at the lock and the align. The align
moves the timing one sample later if phase 1 exceeds phase 0 by 4, which
puts the largest energy at phase 0, within half a sample of the centre that
the packet loop keeps. It also keeps the stamp in the host's window of the
interface document (section Time stamps), which allows the newest sample of
the deciding bin set to lie 72 to 144 samples after the completing sample.
In the acquisition runs (section Verification) it lies 76 to 130 samples
after it.

The align is judged once in a lock, no earlier than the lock's eighth
symbol, when the energies have settled. Phase 1 lies halfway between the
centre and the next symbol boundary, so where the next bit is equal the
frequency stays near its deviation there and the phase-1 energy rises
although the timing is right. The lock comes late in the preamble where
the first symbols hold or follow a weak bin, or where the ramp holds the
first bit's frequency, so its eighth symbol often falls on the first
address bits, where equal pairs are common. The comparison is therefore read at the
visit of phase 1, where the phase-1 energy still holds the previous symbol's
sample, and kept in the context. It counts at the first decision from the
eighth symbol on that ends three alternating decisions, so the boundaries
that the two newest phase-1 samples lean toward are both transitions, and
the move follows at the next phase 0 as the lock's vote. A lock whose
address gives no three alternating decisions before the match makes no
move.

=================== ================= ============ ==============================
state               time constant     margin       moves when
=================== ================= ============ ==============================
search, unlocked    4 symbols         2            phase 2 above 0, 3 above 1,
                                                   at phase 0 and the vote
search, locked      4 symbols         4            at the lock's phase 0 if a
                                                   move was pending, and once
                                                   with phase 1 above phase 0
                                                   after three alternating bits
packet              8 symbols         24           phases 1 and 2 against 0 and 3
tone                frozen            none         never
=================== ================= ============ ==============================

A sample rate error of 0.1 % moves the centre by one sample every 250
symbols, which the packet loop follows with one slip. Over a lock of 44
symbols it moves by less than a fifth of a sample. On the unit testbench
(seed 1, section Verification) the windows of the 18,864 packet decisions
lie 0.09 samples early on average, 0.32 samples RMS and at most 0.86
samples from the generator's symbol centres.

Bits
~~~~

A bit is decided at phase 2, two samples after the centre, on the sign of
the symbol total. A late slip makes the sum run over five samples and an
early one over three.

Packet reception
----------------

Access address
~~~~~~~~~~~~~~

During search each decision shifts the bit into the top of a 32-bit history,
so after the address the history equals ``aa_address`` (sent least
significant bit first). ``lane_access_match`` counts the differing bits
against every entry (saturating at three) and reports the lowest enabled
entry whose errors are within the entry's own limit, ``aa_max_errors``
(0, 1 or 2). Release 1.0 has no such input and accepts two errors on every
entry. The comparator works beside stages 1 and 2. In stage 1 it counts the
errors of the 31 bits that the decision shifts down, straight from the read
context. In stage 2 it adds the newly decided bit: with that bit wrong the
entry matches when the count of the 31 bits lies below the limit, and with
it right when the count is at most the limit. A count saturated at three
exceeds every limit. The match is therefore applied in stage 3 of the visit
that decides the last address bit, so the packet opens in that visit, four
samples before the first header bit. A slot searches only while
``rx_enable`` and its channel's ``channel_enable`` bit are high.

At the match the lane seeds the whitening register with 1 in bit 6 and the
channel index in bits 5:0, loads the entry's ``aa_crc_init`` into the CRC
register, sends OPEN and enters the PDU state. The Core Specification (Vol 6,
Part B, section 3.2) seeds the whitening from the channel index, not from the
RF channel number that ``bin_channel`` carries, so the lane maps one to the
other:

============= =====================================================
RF channel    BLE channel index
============= =====================================================
0             37
1 to 11       0 to 10
12            38
13 to 38      11 to 36
39            39
============= =====================================================

PDU, CRC and tone
~~~~~~~~~~~~~~~~~

Every bit after the address is dewhitened (x^7 + x^4 + 1, output bit 0,
register shifted right with bit 0 fed to bit 6 and into bit 2) and shifted
into a byte from the top, so the first bit on air ends in bit 0. Each
complete byte is sent as a BYTE event. Byte 1 of the header gives the
Length. Bit 5 of byte 0 is CP only on the data channels, channel indices 0
to 36 (Core Specification, Vol 6, Part B, section 2.4). On the advertising
channels (RF channels 0, 12 and 39) the same bit is ChSel or RFU (section
2.3), so there the lane takes CP as 0, and a packet has no CTEInfo byte and
no tone. With CP set the next byte is CTEInfo, whose bits 4:0 are CTETime.
Length payload bytes follow. The CRC register (bit k is
position k of the Core Specification's register, polynomial 0x00065B) runs
over every dewhitened PDU bit and then over the 24 received CRC bits, which
arrive from position 23 down. The CRC is good when the register is zero
after them. The CRC bytes are not sent.

Without CP the lane sends CLOSE with the CRC result and returns to search.
With CP it counts microseconds (symbol centres) of the tone from 0 and sends
the bin at the centre as an IQ pair at microseconds 4 to 11 (the reference
period after the 4 us guard) and at every odd microsecond from 13 (the
sample slots). At microsecond CTETime x 8 it sends CLOSE with the CRC
result. A 160 us tone gives 8 + 74 = 82 pairs.

The IQ pair is ``bin_i`` and ``bin_q`` divided by 4, rounded to nearest and
saturated to 8 bits. One scale has to serve a busy band and a lone strong
channel:

============================== =========== ============ ====================
signal                         bin         IQ pair      phase resolution
============================== =========== ============ ====================
one channel of the workload    about 55    about 14     4 degrees per LSB
lone channel, ADC RMS 8 LSB    about 280   about 70     0.8 degrees per LSB
largest bin without saturation 509         127
============================== =========== ============ ====================

A shift of 1 would double the workload's pairs but saturate the lone channel
at 256. At a pair amplitude of 14 the rounding matters, because a floor
moves both components by half an LSB on average and turns the pair by up to
3 degrees, depending on its angle. With rounding the phase steps of the
workload are within 3.7/256 turn RMS of the expected ones, against 4.7/256
turn with the floor. The noise of the bin (about 5.6 LSB against 55) is the
larger part of that error.

When ``rx_enable`` is low, or the channel's enable bit is low, at the visit
of a slot with an open packet, the lane sends ABORT and returns to search.

Every return to search clears the history, so no field of the packet can
look like an access address.

Break in the bin stream
~~~~~~~~~~~~~~~~~~~~~~~

While frames run, the bins of a lane are at most 8 cycles apart. A reset of
the ADC side stops the frames for at least 1 us, and the channelizer then
starts again from an empty delay line. When no bin has arrived for 63
cycles, the lane marks every slot unwritten, so each slot restarts from an
idle search, and closes every open packet at once with CLOSE and the CRC
good bit at 0, which is how the interface document describes a packet cut by
an ADC reset. Without this, a packet whose Length byte was read from a
broken stream can hold its slot for up to 2 ms and miss the packets that
follow on that channel.

The CLOSEs cannot wait for the slots' next visits, because reception may
stay off after the reset (RX_ENABLE at 0, or held low while BIST waits for
the units to go idle). Then no frame starts, no slot is visited, and
``lane_idle`` would stay low. So the lane sends one CLOSE in each even cycle,
lowest slot first, with the channel of the slot's last visit, which it keeps
in flops (14 of 6 bits). No sample is in flight 63 cycles after the last
bin, so these events have the port to themselves, and an assertion checks
it. The last CLOSE leaves at most 93 cycles after the last bin (64 cycles
until the count of idle cycles reaches its limit, one to the next even
cycle, and two for each of up to 14 open slots), and ``lane_idle`` rises one
cycle later. The unit testbench measures 89 cycles with 13 open slots and 91
with 14. If bins returned before every CLOSE had left, which an ADC reset of
at least 1 us does not allow, a slot still open would send its CLOSE on its
next visit instead.

Events and stamps
-----------------

============ ============================================================
event        data
============ ============================================================
OPEN         stamp, ``event_aa`` is the matched entry
BYTE         dewhitened header, CTEInfo and payload byte in [7:0]
IQ           {Q[7:0], I[7:0]} in [15:0]
CLOSE        [0] is CRC good
ABORT        zero
============ ============================================================

The stamp is the tag of the frame in which the last address bit was decided
plus ``STAMP_LATENCY`` (108 cycles). The match is applied in that same visit.
The lane adds ``STAMP_LATENCY`` to the tag that arrives with ``bin_first``
and keeps the sum as the incoming stamp, which moves to the current stamp
when the frame's first sample leaves stage 3. That first sample takes the
incoming stamp itself, so samples of the old frame still in the pipeline see
the right stamp.

The OPEN event leaves 12 or 13 cycles after the slot's bin of the deciding
frame arrived, so counted from that frame's ``bin_first`` the delay is the
slot's position in the frame plus 13 cycles. The testbench, which also
leaves gaps of three cycles between bins, measured 12 to 45 cycles. In the
transform's own cadence it measured 12 to 43 cycles.

Latency
~~~~~~~

The stamp does not depend on when OPEN leaves, but it must not lie before
it, and the core asserts that every OPEN leaves before the timer reaches its
stamp. In the chip the latest OPEN leaves about 107 cycles after its tag
(the last bin of lane 2 is 92 cycles after ``frame_start`` since the
transform registers its ping-pong read word, the lane takes 13, and
``frame_start`` follows the tag by one or two). With the match in the
deciding visit, the chip's testbench fails that assertion at a
``STAMP_LATENCY`` of 105 and passes every run at 106, because its reset
phase leaves the lanes on the parity whose latest OPEN is 106 cycles after
the tag. We use 108, one cycle more than the latest OPEN on either parity,
because every cycle of it counts against the specification's latency of 300
cycles from the completing sample. A stage added to the lane or the
transform must be added to ``STAMP_LATENCY`` as well.

From the pads, the tag follows the packet's completing sample by the FIFO
crossing (about 9 cycles), the prototype's group delay (95.5 samples, 143
cycles) and the distance from the end of the last address bit to the bin
sample on which the lane decides it. That distance lies anywhere within one
bin sample (36 cycles), depending on where the symbol boundary falls between
bin samples and on the timing loop. In the workload all 40 packets complete
on the same sample, and for all of them the tag follows it by 188 cycles. The chip's testbench measures the largest latency and the
spread:

============================================== ========== ========= =======
attempt                                        latency    spread    kept
============================================== ========== ========= =======
match on the next visit, latency 160           348        36        no
match in the deciding visit, latency 112       300        36        no
the same, latency 108, every bench run         297        59        yes
boundary from the energies, linear             not built  33 to 42  no
boundary from the energies, ratio              not built  35 to 54  no
boundary rounded to a bin sample               not built  36        no
============================================== ========== ========= =======

The last three rows correct the stamp by the lane's own estimate of where
the symbol boundary falls inside the bin sample, taken from the four energy
accumulators that the lane reads at the deciding visit. We computed them
from the accumulator values that the RTL read on the workload in the
transform's cadence, not from a changed RTL. The difference between the
energies one sample after and one sample before the centre moves by about
27 units per bin sample, but it scatters by 7.4 units RMS between channels
that see the same timing, which is 10 cycles. A linear correction therefore
gives a spread of 33 cycles at a third below the measured gain and 42 at
the measured gain. Dividing by the centre's contrast (twice the centre less
both neighbours) does not help, because the contrast is only 3 to 29 units
on an access address with runs of equal bits. Rounding the estimate to a
whole bin sample moves the six late channels but also four others the other
way. Meeting a spread of one cycle needs a boundary estimate about 30 times
finer than these energies give, so the spread stays at one frame. The
first two rows are the workload's figures. Over every run of the bench of
commit 1b538e7 the latency is 238 to 297 cycles, and the noise run spreads
by 59 cycles, since there the timing found on the preamble can move the
decision by one bin sample. Any packet can lie anywhere in the window of
109 cycles that the interface document gives (section Time stamps), so
the specification's 300 cycles can be passed on any packet (verification
document, section Results).

``lane_idle`` is high when no slot has an open packet.

Context layout
--------------

Bits 63:0 are in LnA and bits 127:64 in LnB. Fields below bit 54 and the
symbol sum are common to every state. The history field and the CRC field
are overlaid by state.

======== ============== ======================================================
bits     field          use
======== ============== ======================================================
1:0      state          0 search, 1 PDU, 2 CRC, 3 tone
3:2      sample phase   0 is the symbol centre
13:4     angle          previous sample's phase, 1/1024 turn
24:14    offset         signed, 1/1024 turn per sample with 4 fraction bits
31:25    energy 0       centre, unsigned 7 bits
38:32    energy 1       one sample after the centre
45:39    energy 2       boundary
52:46    energy 3       one sample before the centre
84:53    history        search: last 32 decisions, newest in bit 84
                        other states: packet fields, below
91:85    whitening      PDU and CRC states. Search: bits 90:85 count
                        the decisions in a row on symbols that hold no
                        weak bin and follow none, up to 32, written at
                        every decision with bit 91 zero. A packet's end
                        writes 0x40, so bit 91 marks the first visit
                        after a packet
115:92   crc            PDU and CRC states: CRC register. Search: bits
                        102:92 keep the previous symbol total, 105:103
                        the transitions in a row before the lock (up to
                        7), 111:106 the symbols since the lock (0 when
                        unlocked), 112 the vote for a later move, 113
                        for an earlier one, 114 a weak bin in the
                        current symbol and 115 a weak bin in the symbol
                        before. While locked, bit 103 marks the align as
                        judged and bit 113 keeps its comparison from
                        phase 1
126:116  symbol sum     running phase change of the current symbol, signed
127      settled        search: the estimate is settled (section
                        Discriminator and offset); zero in the other
                        states and on the first visit after a packet
======== ============== ======================================================

Packet fields in the history field (bit 53 is field bit 0):

======== ============== ======================================================
bits     field          use
======== ============== ======================================================
7:0      shift          byte being assembled
10:8     bit count      bits of the byte so far
12:11    header         0 byte 0, 1 Length, 2 CTEInfo, 3 payload
20:13    count          PDU: payload bytes left. CRC: CRC bits so far.
                        Tone: microseconds so far
21       tone present   CP of a data channel's header
26:22    tone time      CTETime
27       crc good       CRC result, kept through the tone
31:28    spare          zero
======== ============== ======================================================

Size
----

Yosys (``synth -flatten``, then ``abc`` on the slow SG13G2 library and
``hilomap`` for the tie cells) gives, for one lane including the two
wrappers' read registers, their BIST collars and the lane's BIST stage:

============= ============= ============= ======== =================
AA_PER_LANE   generic cells mapped cells  flops    std-cell area
============= ============= ============= ======== =================
2 (design)    5,340         7,426         1,180    116,500 um2
4             5,769         7,755         1,198    121,300 um2
8             6,689         8,736         1,232    131,700 um2
============= ============= ============= ======== =================

The mapped cells include a tie cell for each constant input pin (about
1,600), most of them on the reset pins of flops without a reset, because
every flop of the kit has a reset pin. Flops are half of the area. The
wrappers' read registers, the collars and the BIST stage take about 170 of
them. A lane synthesised alone shares one input stage between its two
collars, since both take the same bus. The chip's synthesis keeps registers
apart, so there the lane has 14 flops more. The three contexts in flight
take 360 (bits that are never read are removed), the CORDIC units with the
sample's metadata 272, the CORDIC's entry register and parity copies 61, the
frame stamps 64 and the input register 36. This is above the planned 4,000
to 5,000 cells a lane.

Each entry of the access-address table adds about 220 mapped cells and
eight flops of the comparator, plus its share of the CRC initial value
multiplexer.

Timing
------

The lane is synthesised alone as above and timed in OpenROAD at the slow
corner (1.08 V, 125 C) with ideal wires after ``repair_design``, at 6.944 ns
with 0.2 ns setup uncertainty, 5% derating either way and 0.5 ns on every
port. The target is a worst slack of +1.0 ns, which leaves the rest of the
period to wires, skew, the macro clock lead and hold buffers.

============================== ============ ============
figure (``AA_PER_LANE`` 4)     before       after
============================== ============ ============
worst setup slack              -0.42 ns     +1.13 ns
total negative slack           -1.49 ns     0
endpoints below +1.0 ns        75           0
worst logic path               -0.42 ns     +1.56 ns
mapped cells                   7,698        7,691
flops                          1,152        1,168
============================== ============ ============

The worst path is now the macro's clock-to-output into the wrapper's read
register, which no change in the lane can shorten. With two and eight
table entries the worst logic paths have +1.45 and +1.23 ns.

The table was taken with four table entries, before the BIST bus stages
were added and the event fields lost their reset. A rerun of that RTL in
the same way gives the same worst slack, cells and flops, but at two
entries its worst logic path has +0.85 ns, not +1.45 ns.

The present RTL, with the CP rule and the CLOSEs after a break, has 84
flops (the slots' channels) and 414 mapped cells more at two entries, the
design's value. With the packet loop's comparison of phase sums and the
lock's settled pair, the lane at two entries has 8,097 mapped cells and
1,267 flops, a worst setup slack of +1.13 ns (the macro's read) and a worst
logic path of +1.25 ns, with no endpoint below +1.0 ns. That path runs from
stage 2's channel through the channel enable and the packet control into
the slots' open flags. It and its neighbour into the stamp bits of
``event_data``, where one gate selects all 16 bits, took between +0.44
and more than +1.7 ns in netlists of this lane that differ only elsewhere.
At four entries the worst logic path has +1.08 ns. The search's timing
votes and weak-bin flags live in context bits and add three flops to stage
1 (the three energy comparisons), and the lane was not synthesised alone
again for them. In the chip's synthesis of routing run 12 each lane's area
grew by 0.7%, and after its clock tree every lane endpoint had at least
-0.05 ns on placement parasitics. The align's judgement at three
alternating decisions adds no flop and about 80 mapped cells, 0.4% of the
lane's area at two entries (run record search 2), and it was not timed.
Synthesised and timed in the same way, the RTL before the break CLOSEs gives
+1.55 ns at two entries and +1.04 ns at four, where +0.77 and +1.10 ns were
measured before, so these figures move by several tenths of a nanosecond
with the netlist that ABC builds. In the chip's own flow, timed by unit on
placement parasitics, the worst lane endpoint after the placement's setup
repair has -0.015 ns (lane 1), as before the change. Before that repair
the lanes start from -2.40, -2.64 and -0.76 ns, against -0.72, -1.25 and
-2.35 ns before the change.

Before, the lane's parity register drove about 300 multiplexer inputs, and
its buffer tree took 3.0 ns before the first CORDIC adder started. The
energy comparisons of the timing loop selected the rotation of all 28
energy bits in stage 2 (+0.74 ns), and the stamp adder sat on the event path
(+1.11 ns). We changed the following, none of which adds a cycle:

- Each CORDIC unit has its own two parity copies.
- The fold is made ahead of the new entry register, which takes the place of
  the hold register, so the first rotation starts from a register.
- The timing moves are decided in stage 1 from the read context.
- ``STAMP_LATENCY`` is added to the tag on arrival.
- The slot's written flag is registered in the cycle before the read, so the
  slot decode no longer drives the 128 read bits.
- The sum of the two symbol totals for the offset is formed in stage 2,
  which takes the third adder out of the discriminator's chain.

The unit testbench gives the same events in the same cycles as before on
seeds 1 to 3, and the chain mode gives the same results on every case.

Verification
------------

The unit testbench feeds one lane from a stimulus generator written in
Python. The generator builds BLE 1M GFSK packets (preamble, address, header,
CTEInfo, payload, CRC and tone) at modulation index 0.5 with a Gaussian
filter of BT 0.5. It adds a carrier offset of up to 100 kHz, an amplitude of
150 to 500, noise of 10 per component and a sample rate 0.1 % fast, and
quantises to 12 bits. Frames are 34, 36 or 38 cycles and the 14 bins of a
frame are two or three cycles apart on either parity. Packets are up to
1,200 us long. Some packets carry one, two or three errors in the access
address, a corrupted CRC, an address that is disabled in the table or not in
it, or use a disabled channel. Every packet on RF channels 0, 12 and 39 has
bit 5 of header byte 0 set (ChSel) and random other header bits, and no
tone. ``rx_enable`` is low for 100 us in the middle of some packets. After
2,600 us the bins stop twice, for 40 us with ``rx_enable`` high and for 200
us with ``rx_enable`` low from the stop's second frame on, as a BIST request
during an ADC reset holds it. Every slot but the one on the disabled channel
has a packet open when the bins stop and another one after they resume. The
checker compares every event with the generator: the stamp frame within two
samples of the last address bit, the entry, every byte, the CRC result, the
number of IQ pairs and each phase step between pairs (90 degrees per
reference pair and 180 degrees per slot pair, plus the carrier offset,
within 25 degrees). A packet cut by a stop must end with CLOSE and CRC good
0 at most 93 cycles after the last bin, and ``lane_idle`` must be high from
the cycle after that until the bins resume. Events that no packet explains
fail the run, and so do packets that were not received.

========================================== ========= ========= =========
result (4,330 us, 14 slots)                seed 1    seed 2    seed 3
========================================== ========= ========= =========
packets received / expected                105 / 105 106 / 106 99 / 99
packets with a wrong byte                  0         0         0
ChSel packets on advertising channels      24        24        21
packets cut by the stops, all closed       26        26        26
last CLOSE after the last bin, cycles      89        89        89
verdict                                    pass      pass      pass
OPEN latency from ``bin_first``, cycles    12 to 44  12 to 45  12 to 43
========================================== ========= ========= =========

For seed 2 the run received 96 packets with no address error, four with one
and six with two. It rejected 10 packets with three errors, 10 with a
disabled entry, 10 with an unknown address and 10 on the disabled channel.
It checked 2,557 bytes, 802 IQ pairs, 11 bad CRCs and four aborts. A
comparator that accepts three errors, or a CRC polynomial with one tap
wrong, makes the run fail. So does a lane that takes bit 5 as CP on the
advertising channels (every ChSel packet then has one byte too many, CRC good
0 and invented IQ pairs), one that leaves the CLOSE of a cut packet to the
slot's next visit (5,777 to 5,817 cycles after the last bin in the first
stop, 28,793 to 28,865 in the second, with ``lane_idle`` low), one whose
break CLOSE carries CRC good 1, and one that sends it on the wrong channel.

The testbench runs with ``python3 tests/unit/lane/run.py`` (options
``--seed`` and ``--work``, and ``--case``, ``--cases`` and ``--gap`` for the
chip's bins). It builds with Verilator and the kit's SRAM models, and prints
``LANE PASS`` or ``LANE FAIL``.

The generator's levels are well above those of the chip, so a second mode
feeds the lane with the chip's own bins. ``--case`` takes bench cases from
``tests/cases`` (``all``, or a list), turns each ``adc.mem`` into bins with
the channelizer's bit-exact model and sends every lane its slots in the
transform's cadence: output ``s`` of step ``l`` reaches lane ``g`` at
``69 + g + 8l + 2s`` cycles after the frame start, in frames of 36 cycles
with an occasional pair of 34 and 38. The model's bins are cached in the
work folder by the hash of the case and the model. Each of the
three lanes is run in turn and checked against ``expect.mem``: the entry,
every PDU byte, the CRC result, the number of IQ pairs and each phase step
within 24/256 turn (modulo one turn), the stamp's frame within two bin
samples of the completing sample, and the deciding bin set equal to the one
of the bit-exact lane model. ``--gap F`` stops the bins at frame ``F``
for eight frames and restarts the model from an empty delay line, as an ADC
reset does. Packets on air across the gap must then close with CRC good 0
within 93 cycles of the last bin before the gap, ``lane_idle`` must be high
from then until the bins resume, and every later packet must be received.
The workload's packets on RF channels 0, 12 and 39 carry no tone, because
there bit 5 of the header is ChSel and not CP.

Both modes take ``STAMP_LATENCY`` from the package. In the chain mode each
case ends with the offset of its stamps from the completing sample and
their spread in cycles (``--stamps`` lists every offset), which is the
figure that the chip's testbench reports as the latency spread. On the
workload it gives the same 36 cycles.

The results below are on the committed cases of commit 8ae73c7. The bad
CRC of the errors case is the one that the case corrupts.

=========== ========= ======= ========= ========= ============ ============
case        packets   bytes   IQ pairs  bad CRCs  phase step   OPEN latency
                                                  RMS, largest cycles
=========== ========= ======= ========= ========= ============ ============
workload    40 / 40   213     3,034     0         3.7, 12.4    12 to 43
single      2 / 2     10      10        0         2.2, 3.8     17 to 22
errors      9 / 9     38      20        1         4.4, 8.8     15 to 42
traffic     12 / 12   49      20        0         3.0, 6.1     14 to 42
=========== ========= ======= ========= ========= ============ ============

With the gap at frame 300 of the traffic case, the two packets that had
opened before it were closed with a bad CRC 65 and 66 cycles after the last
bin, the four whose address ran into it were lost, and the six later packets
were all received. With the gap at frame 400 of the workload case all 40
packets are open, and the three lanes closed their 13, 13 and 14 packets 89,
90 and 91 cycles after their last bins.

Phase steps are in 1/256 turn. The reference receiver's own steps on the
workload are within 3.5/256 turn RMS and 11.4/256 turn at most. With a floor
in place of the rounding of the IQ pairs the workload gave 4.7 and 16.9, and
without the break detection the gap run leaves two packets open and misses
the next packet on each of their channels.

The search is judged on its own by ``tests/unit/lane/acquisition.py``, which
runs the bit-exact lane model on the chip's own bins (``make acquisition``).
Each run is a number of draws, and each draw has its own seed, its own table
of two random valid access addresses and its own packets, in rounds in which
20 or 12 of the 40 channels carry a packet. Except in the drift run, the
packets of a round begin within 4 us of each other, as in the chip
testbench's receiver cases, or within 10 us in the ramp runs at the model
document's level, and twenty channels at a time are every other channel, the
even ones in one round and the odd ones in the next. The runs
are sized so that a loss of 0.1 % shows, which takes a few thousand packets,
or a thousand at each modulation index at the edge of the offset range.

A packet counts as received when it opens with its entry, closes with a good
CRC and is decided 72 to 144 samples after its completing sample, which puts
its stamp in the host's window of the interface document (section Time
stamps). A packet with no OPEN is lost. One that opens with the other entry,
closes with a bad CRC or opens twice is misframed, and one decided outside
the window is late. Any of these, and any OPEN that no packet explains, fails
its draw and the run, and no miss is excused. The script prints every draw,
each miss with its packet, channel, address and carrier, and each run's
totals with the loss in percent.

=========== ============= ========== =================================== ========== =================
run         draws x       channels   signal                              MAX_ERRORS carrier
            packets       at a time
=========== ============= ========== =================================== ========== =================
clean       8 x 760       20         A 2.2 to 2.7, no noise,             0          within 20 kHz
                                     Length 0 to 4
level       8 x 756       12         A 2.2, noise 2.0 LSB²,              2          within 20 kHz
                                     Length 0 to 2
offset_045  6 x 200       20         A 3.0, no noise, Length 0 to 4,     0          +150 and -150 kHz
                                     modulation index 0.45                          in turn
offset_050  6 x 200       20         the same at index 0.5               0          the same
offset_055  6 x 200       20         the same at index 0.55              0          the same
drift       4 x 200       20         A 3.0, no noise, Length 0 to 4,     0          the same, every
                                     starts anywhere in the round                   second packet
                                                                                    drifting 400 Hz/us
                                                                                    toward the centre
follow      4 x 400       20         A 2.2 to 2.7, no noise, Length 0    0          within 20 kHz
                                     to 4, a second packet 4 to 30 us
                                     after the end of the first
bench_noise 1 x 3,000     40         draw 6 of the chip bench's noise    2          within 20 kHz
                                     case, A 2.2, noise 2.0 LSB²,
                                     Length 0 to 2
=========== ============= ========== =================================== ========== =================

Rounds are 130 us long, 270 us in the follow run and 120 us in the
bench_noise run. The bench_noise run is made as ``scripts/receiver_draws.py``
makes the chip bench's draws, with the case's two fixed entries, and the
lanes see the case's 20 frames of zeros ahead of it, as in the bench. Every carrier has a
random phase, and the drift starts at the first preamble bit. The search
starts a preamble from whatever the channel carried before it, so the runs
cover three idle states. In the clean and offset runs the channel is quiet,
with only leakage from the busy channels beside it. In the level run it
carries noise. In the follow run every second packet, and in the drift run
one packet in five, begins within 30 us of the end of a packet on the same
channel. The script counts the packets of each kind.

Every run above sends the preamble's alternation under the rising ramp. A
transmitter may also hold the first preamble bit's frequency there or send
the bare carrier (model document, section Transmitter), and the search then
sees fewer transitions before the address. The ramp runs below send one of
these, with the settings of the run that their name starts with and the
sizes of the table. A run named after an address gives entry 0 that address
and sends every packet to it, and the pair runs give their two entries
0xF678E97C and 0x5DB330B7. These addresses begin with runs of equal bits.
The other ramp runs draw random valid tables. The offset_ends runs draw the
modulation index of each packet from 0.45 and 0.55, the ends of the Core
Specification's range, and are sized so that a loss of one in 30,000
shows; the pair runs are sized so that one in 45,000 shows. The edge runs
send 160 packets a draw, in eight rounds of twenty channels that begin
within 10 us of each other, at exactly 150 kHz above or below the
channel's centre, drawn per packet, with tables at MAX_ERRORS 2. At each
modulation index, the edge run of random tables and the edge pair run,
whose two entries hold 0x67363363 and 0x398CC323, send 100,000 packets,
so that a loss of one in 30,000 shows at each. Both addresses begin
with 1 1 0 0 0 after the preamble.

====================== ======== ============= ======================================= ============================
run                    ramp     draws x       signal                                  addresses
                                packets
====================== ======== ============= ======================================= ============================
level_first_f678e97c   first    4 x 720       as level, 20 channels at a time         entry 0 0xF678E97C
level_first_5db330b7   first    4 x 720       the same                                entry 0 0x5DB330B7
level_first_c83dbb77   first    4 x 720       the same                                entry 0 0xC83DBB77
level_first_c90af0c8   first    4 x 720       the same                                entry 0 0xC90AF0C8
level_first_d2283cdf   first    4 x 720       the same                                entry 0 0xD2283CDF
level_first_pair       first    128 x 720     the same                                0xF678E97C and 0x5DB330B7
level_first            first    8 x 720       the same                                random
level_carrier_f678e97c carrier  4 x 720       the same                                entry 0 0xF678E97C
level_carrier_c83dbb77 carrier  16 x 720      the same                                entry 0 0xC83DBB77
level_carrier_8e89bed6 carrier  24 x 720      the same                                entry 0 0x8E89BED6
level_carrier_pair     carrier  64 x 720      the same                                0xF678E97C and 0x5DB330B7
clean_first            first    8 x 720       as clean                                random
clean_carrier          carrier  8 x 720       as clean                                random
offset_045_first       first    8 x 400       as offset_045                           random
offset_050_first       first    8 x 400       as offset_050                           random
offset_055_first       first    8 x 400       as offset_055                           random
offset_045_carrier     carrier  8 x 400       as offset_045                           random
offset_050_carrier     carrier  8 x 400       as offset_050                           random
offset_055_carrier     carrier  8 x 400       as offset_055                           random
offset_ends_first      first    80 x 400      as offset_045, index 0.45 or 0.55       random
offset_ends_carrier    carrier  80 x 400      the same                                random
edge_045_first         first    600 x 160     A 3.0, no noise, Length 0 to 4,         random, MAX_ERRORS 2
                                              +150 or -150 kHz, index 0.45
edge_050_first         first    600 x 160     the same at index 0.5                   random, MAX_ERRORS 2
edge_055_first         first    600 x 160     the same at index 0.55                  random, MAX_ERRORS 2
edge_045_first_pair    first    25 x 160      as edge_045_first                       0x67363363 and 0x398CC323
edge_050_first_pair    first    25 x 160      as edge_050_first                       0x67363363 and 0x398CC323
edge_055_first_pair    first    25 x 160      as edge_055_first                       0x67363363 and 0x398CC323
====================== ======== ============= ======================================= ============================

The figures below are those of every draw of every run (611,928 packets in
2,408 draws) on the model of commit 1638b69, whose search is the one in
this tree, run as ``make acquisition-full`` runs them, in five parts side
by side (run record search 11). Every run receives every packet, and the
bench_noise_carrier run is the chip bench's noise draws 0 and 1 with the
bare carrier under the ramp.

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

Release 1.4's search, with seeds shifted by 100,000, lost no packet of the
runs that were then in the tree (run record search 9); the search of this
tree was not run at shifted seeds.

``make acquisition`` takes every draw of the runs with the alternation and
the first three draws of each ramp run, and ``make acquisition-full`` every
draw of every run. ``--write DIR`` writes every draw as a bench case
(``DIR/RUN_DRAW``), and ``--draws N`` and ``--draw LIST`` choose the draws.
``make acquisition-rtl`` writes the first draw of every run, draws 2 and 5
of the level run, draw 5 of offset_050, the bench_noise draw, draws 2 of
clean_first and offset_045_first, draw 1 of offset_055_first, draw 6 of
offset_045_first, draw 51 of offset_ends_carrier, draw 111 of
level_first_pair, draw 12 of level_carrier_8e89bed6, draw 1 of
edge_045_first_pair and draw 4 of edge_050_first_pair, and sends them
through the chain mode of the unit testbench, which fails unless the RTL
receives every packet of the draw, each decided in the model's bin set.
Draws 6 of offset_045_first, 51 of offset_ends_carrier, 111 of
level_first_pair and 12 of level_carrier_8e89bed6 are draws in which the search of release 1.3 lost
or misframed packets, and the two edge pair draws are draws in which
release 1.4's lost one each. On commit c5ec6e1 the RTL received every
packet:

========================================= ======== ============= ========== =========
cases                                     packets  received by   lost by    lost by
                                                   RTL and model both       one alone
========================================= ======== ============= ========== =========
the 47 draws of ``make acquisition-rtl``  25,028   25,028        0          0
========================================= ======== ============= ========== =========

Not covered yet: signals near sensitivity, interference from other packets
on the same channel, rate errors of the other sign, modulation indices other
than 0.5 in noise or with drift, packets that follow one another closely in
noise, and timing after placement.
