Level 1: the misframed packet at the model document's level
============================================================

At the model document's level (A = 2.2 LSB, 2.0 LSB² of noise over the band)
the bit-exact lane model misframed one packet of 18,432 in 32 draws of the
chip testbench's round format, before and after the search's mend (run
record search 1). It opened on time with its entry and closed with a bad
CRC. We found the packet again and traced it bit by bit against the
reference receiver and an ideal decision on the same bins. The bad CRC is
the lane's own error. The reference receiver decodes this packet with a good
CRC and makes no bit error in any of the 18,432, and the lane's two wrong
header bits are wrong on the same packet without the noise, in the lane's
window and with its estimate. While the search was locked, the lane's offset
estimate walked 70 kHz away from the carrier over the access address, with
its timing 1.5 bin samples late, and two header bits fell on the wrong side.
The noise took part only through that estimate, by turning one address bit
that the late window and the walk had already weakened.

Draws
-----

Each draw has its own table of two random valid access addresses, both at
MAX_ERRORS 2, and 48 rounds of 130 us. In each round twelve channels carry
a packet of Length 0 to 2 at A = 2.2 LSB with a carrier within 20 kHz, and
the packets of a round start within 4 us of each other, so a draw has 576
packets. Draw ``d`` takes its table and packets from seed 1000 + ``d`` and
its noise from seed 100 + ``d``. ``scripts/level_trace.py`` builds the
draws with the round maker of the bench cases and the table and judge of
the acquisition runs, and runs the bit-exact lane on the channeliser's
bit-exact bins. It stays outside the build and CI. Over draws 1 to 32
(``--draws 1,2,...,32``) it printed::

    DRAW 17: packets 576 {'received': 575, 'lost': 0, 'misframed': 1, 'late': 0} unexplained 0
    MISS draw 17 packet 132 misframed: channel 37 address d242ce40 completing 143196 length 1 offset -12.7 kHz
    TOTAL {'received': 18431, 'lost': 0, 'misframed': 1, 'late': 0}

======================= ===================================================
packet                  value
======================= ===================================================
draw, packet            17, packet 132 in order of completing sample
RF channel              37 (channel index 35), lane 0
entry, address          1, 0xD242CE40
PDU                     header 0x0A 0x01, payload 0x8B
first preamble sample   139,357
completing sample       143,196
carrier offset          -12.7 kHz (-52 in 1/16 unit a sample)
neighbours              no packet on RF channels 36 or 38 while it was on air
======================= ===================================================

The RTL lane returns the same packet in the same way. We wrote the draw as a
bench case (``--draws 17 --write DIR``) and ran it through the chain mode of
the lane unit testbench (``tests/unit/lane/run.py --case level_17 --cases
DIR``), which received the other 575 packets as the model did and reported
for this one::

    MISMATCH channel 37 packet completing at sample 143196: bytes [130, 1, 139] expected [10, 1, 139] (3 of 3)
    MISMATCH channel 37 packet completing at sample 143196: CRC good 0, expected 1

Header byte 0 came out as 0x82 instead of 0x0A, with bits 3 and 7 wrong.

Trace
-----

``scripts/level_trace.py --trace 17 132`` prints every decision of the slot
from the preamble to the close. Bits are counted on air from the first
preamble bit, so bits 8 to 39 are the address and the header starts at bit
40. Values are phase changes in 1/1024 turn a symbol, about 256 for a run
of equal bits. The lane column is the lane's total and the offset is its
estimate after the visit. The true column takes the lane's own span of bins
on the same bins in floating point, less the true carrier offset. The quiet
column takes the lane's span and estimate on the same packets without the
noise. The ideal column is the bit's own microsecond at the transmitter's
timing, less the true offset, and the reference column is the reference
receiver at its own alignment, less its preamble estimate. The last column
names the columns whose sign is wrong (L lane, T true, Q quiet, I ideal, R
reference). The lock count reads 0 after the OPEN, where its field is out
of use. The excerpt keeps some of the script's columns::

     bit  sent  lock  frame   lane  offset   true  quiet  ideal  reference   wrong
       8     0     5   5846   -208     -94   -215   -228   -181       -216
      11     0     8   5858   -240     -94   -246   -241   -248       -247
      12     0     9   5863   -284     -94   -302   -314   -245       -244
      14     1    11   5871     74     -94     63     75    142        143
      15     0    12   5875   -238    -176   -250   -249   -192       -222
    ...
      33     1    30   5947    120    -152     83     93    126        135
      34     0    31   5951   -251    -218   -273   -224   -194       -230
      35     0    32   5955      6    -341    -38    -16   -190       -157   L
      36     1    33   5959     93    -341     18    132    115        100
      37     0    34   5963     53    -341    -31     13    -95        -86   LQ
      38     1    35   5967    324    -341    255    327    178        208
      39     1     0   5971    339    -341    265    340    270        269   OPEN
      40     1     0   5975    118    -341     44    137    185        150
      41     0     0   5979   -183    -341   -261   -186   -211       -246
      42     0     0   5983   -170    -341   -246   -183   -251       -247
      43     0     0   5987     23    -341    -49     21   -191       -161   LQ
      44     1     0   5991    331    -341    258    330    189        219
      45     1     0   5995    145    -341     72    126    211        180
      46     0     0   5999   -189    -341   -270   -169   -200       -234
      47     0     0   6003      1    -341    -72      8   -210       -180   LQ
      48     1     0   6007    152    -341     73    134    150        149
      49     0     0   6011    -11    -341    -80     17   -139       -144   Q
      50     1     0   6014    255    -341    192    242    189        220

================================ ========== ============= ============ ========
receiver on packet 132           address    offset at the wrong bits   CRC
                                 errors     match         after the
                                                          address
================================ ========== ============= ============ ========
bit-exact lane                   2 (bits    -341          2 (bits 43   bad
                                 35, 37)    (-83 kHz)     and 47)
bit-exact lane, without noise    0          -46           0            good
                                            (-11.2 kHz)
reference receiver, same bins    0          -11.5 kHz     0, smallest  good
                                                          110
ideal decision, same bins        0          -12.7 kHz     0, smallest  -
                                            (true)        107
================================ ========== ============= ============ ========

Cause
-----

The timing was late. The search left the window half a bin sample late
from bit 2 on. At the eighth symbol of the lock (bit 11, the fourth of the
six 0s that open this address) the lock's align move took it one sample
later, on energies of 56 at phase 0 and 63 at phase 1. A run of equal bits
gives the energies no centre, so that vote was noise, and the window stayed
1.5 bin samples (3/8 of a bit) late until the packet loop moved it back at
frame 6013. A window that late loses most of a 0 just before a 1. Bit 43
gives -191 at the transmitter's timing and -49 in the lane's window, both
with the true offset.

The offset estimate walked. While locked, it moves by a quarter of the
error at each decided transition (the lane document, section Discriminator
and offset). In the address the two totals of a pair do not carry the same
intersymbol interference, so the pair is not eight times the offset error.
The isolated 1 of bit 14 gave 74 against -238 for the 0 after it, for
example, and moved the estimate by -82. Without the noise the same packet
moved the estimate from -58 to -148 and back to -46 by the match, so the
walk comes from the rule and the bit pattern, and the noise and the late
window widen it. With the noise the estimate stood at -218 at bit 34, which
adds 43 units to every total. Bit 35, a 0 at -190 at the transmitter's
timing, then came out at +6. The lane took the step from 0 to 1 as a
transition, and the pair of two 0s (-245) moved the estimate to -341. That
is -83 kHz against the true -12.7 kHz, and it adds 75 units to every total.
Bit 37 came out wrong in the same way, which gave the match its second
address error, still within MAX_ERRORS 2.

After the match the estimate is held. With 75 units added and the late
window, bits 43 and 47 (each a 0 just before a 1) came out at +23 and +1. On
the packet without the noise, in the lane's window and with its estimate,
they come out at +21 and +8, so the noise at these decisions did not set
them. The lane's totals are within 9.2 units of the same phase change in
floating point, so the CORDIC plays no part, and the truncation of the
estimate to whole units adds only 3 units a symbol. The lane model of commit
048af0e, before the search's mend, misframes the same packet with an
estimate of -342.

The other packets show the same tail. Over the 32 draws we took the
smallest decision after the address of each packet, in the sent bit's
direction, for the lane and for the reference receiver on the same bins
(``--table``). Every packet that came within 50 units in the lane had its
window at least 0.8 bin samples late at the match.

=================================== ========== ====================
smallest decision after the         lane       reference receiver
address, packets of 18,432
=================================== ========== ====================
below 0                             1          0
below 30                            6          0
below 50                            18         0
below 72                            153        1
smallest                            -23        71.5
=================================== ========== ====================

At the match the lane's window lay 0.36 bin samples late on average, 641
packets at a sample or more, and its estimate was 12.4 kHz RMS from the
carrier, 110 packets beyond 30 kHz. The reference receiver made no bit
error in any of the 18,432 packets.

Expected rate
-------------

At the transmitter's timing and with the true offset removed, the 27,776
decisions after the address in draw 17 give the figures below
(``--noise 17``).

============================================== =========================
quantity                                       draw 17
============================================== =========================
bin amplitude of a packet                      55.0 LSB
noise in a bin, I and Q together               5.06 LSB RMS (20.7 dB)
ideal decision without the noise, smallest     120
noise on the ideal decision                    14.3 RMS, 61.9 at most
                                               toward a wrong sign
ideal decision with the noise, smallest        77
ideal decisions with a wrong sign              0
bit error rate, Gaussian noise of that RMS     5 x 10^-21
============================================== =========================

The smallest decision is 8.4 times the noise's RMS. The 18,432 packets carry
about 885,000 bits after the address, so an ideal discriminator would expect
about 5 x 10^-15 wrong bits over all 32 draws. Non-coherent FSK at the model
document's Eb/N0 of 214 (23.3 dB) gives 1/2 exp(-Eb/2N0), about 10^-47. The
model document's margin table (section Margin) shows the float receiver's
first error with the noise raised by 9 dB. One misframed packet in 18,432,
with 2 wrong bits in about 885,000 (2 x 10^-6), is therefore not what the
noise gives a receiver of this kind. It is in line with the lane's own
margins above.

Mend
----

The cause is in the lane, in two places. We changed neither the model nor
the RTL.

================================= ============================ ================================
rule                              ``model/lane.py``            ``rtl/demod_lane.sv``
================================= ============================ ================================
offset step while locked          lines 148 to 151             lines 624 to 629
align vote at ALIGN_SYMBOL        lines 182 and 183            lines 445 and 670 to 671
align move                        lines 109 to 111             lines 448 to 450
================================= ============================ ================================

We tried three changes on a scratch copy of the model. Holding the
estimate from the lock to the end of the packet (no step while locked)
receives the packet, with -81 at the match (7 kHz off). It receives all
18,432 packets of the 32 draws, and every acquisition run of the lane
document (section Verification) passes with it, 18,128 packets, the 150 kHz
runs at index 0.45 to 0.55 and the drift run among them. Stepping only
where the last three decisions alternate makes this packet worse (-409 at
the match, and no CLOSE by the packet's end). Dropping the align move
receives the packet but puts 9 stamps of the 32 draws outside the host's
window.

================================== ============ ================= ===================
lane model                         packet 132   32 draws          acquisition runs
================================== ============ ================= ===================
as in the tree                     misframed    18,431 of 18,432  pass
no offset step while locked        received     18,432 of 18,432  pass, 18,128 of
                                                                  18,128
step only on alternating decisions not closed   not run           not run
no align move                      received     18,423, 9 late    not run
================================== ============ ================= ===================

Over the 32 draws the held estimate also narrows the lane's margins, though
the late window stays as it was (``--table`` on both models).

=================================== ============== ====================
32 draws, 18,432 packets            as in the tree no step while locked
=================================== ============== ====================
estimate's error at the match       12.4 kHz RMS   6.4 kHz RMS
estimates beyond 30 kHz             110            11
window late at the match, mean      0.36 bin       0.36 bin samples
                                    samples
smallest decision below 30          6              1
smallest decision below 50          18             5
smallest decision                   -23            26
=================================== ============== ====================

So the mend we would make is to hold the estimate from the lock, in the
model and the RTL together (the step at ``lane.py`` line 151 and
``demod_lane.sv`` lines 627 and 628), with the lane document's section
Discriminator and offset changed to match and ``make acquisition`` and
``make acquisition-rtl`` run again. It leaves the late window as it is.
The align vote needs energies that carry a centre, which a run of equal
bits at the start of the address does not give, and we have no tested rule
for it.

After the mends
---------------

The lane now carries both mends, in the model and the RTL alike. The align
is judged once at three alternating decisions from the lock's eighth symbol
(run record search 2, section The align mend), and the estimate is held
from the lock to the end of the packet. We ran the 32 draws again on the
bit-exact lane (``--draws 1,...,32 --table``, 20 minutes at three
processes), and every packet was received::

    DRAW 17: packets 576 {'received': 576, 'lost': 0, 'misframed': 0, 'late': 0} unexplained 0
    TOTAL {'received': 18432, 'lost': 0, 'misframed': 0, 'late': 0}

Packet 132 of draw 17 matched with no address error and a good CRC. Its
estimate at the match was 7.1 kHz from the carrier, its window half a bin
sample late, and its smallest decision after the address 102 units. The
align mend alone receives it as well (``--table`` on the lane of commit
5cd285d), with the estimate 5.1 kHz from the carrier and the window half a
bin sample late at the match, against 1.5 before. The align is now judged
only at three alternating decisions, which this address gives only after
its six opening 0s. Over the 32 draws the held estimate halves the
estimate's error at the match and leaves the late window much as the align
mend left it. The RTL lane in the chain mode (``--draws 17 --write DIR``,
then ``tests/unit/lane/run.py --case level_17 --cases DIR``) received all
576 packets of the draw as the model did and printed ``LANE CHAIN PASS``.

=================================== ============ ============ ============
32 draws, 18,432 packets            neither      align mend   both mends
                                    mend         alone
=================================== ============ ============ ============
received                            18,431       18,432       18,432
estimate's error at the match       12.4 kHz RMS 12.2 kHz RMS 6.4 kHz RMS
estimates beyond 30 kHz             110          63           11
window late at the match, mean      0.36 bin     0.34         0.33
                                    samples
window a bin sample or more late    641          344          306
smallest decision below 0           1            0            0
smallest decision below 30          6            0            0
smallest decision below 50          18           7            2
smallest decision                   -23          41           45
=================================== ============ ============ ============

The first column is the lane of commit bee98f7, which we ran again and
which gave the figures of section Cause exactly. The second is the lane of
commit 5cd285d and the third that of commit 662356a. With the bins cached,
the first two runs took 13 minutes each at two and three processes. The reference
receiver's figures are as before (none below 50 and 71.5 at the smallest).
The two packets below 50 with both mends were decided 0.8 and 1.0 bin
samples late at the match, so the tail that is left is the late window's.

Not checked
-----------

The RTL lane was run in the chain mode on draw 17 alone, not on the other
31 draws. The rate of 5 x
10^-21 extrapolates a Gaussian tail to 8.4 times the RMS, and the noise's
RMS comes from the 27,776 bits of one draw. The ideal decision takes the
transmitter's timing through the reference receiver's bin time, which the
reference receiver itself met within 0.3 ADC samples on this packet. The
lane's lateness at the match (0.36 bin samples on average) is not the
figure of the lane document (section Symbol timing), which is taken over
packet decisions on the unit testbench's stronger signal. Only this one
packet was misframed, so the tail figures rest on the margins of the other
packets, not on more failures.
