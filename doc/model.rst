Reference model and bench cases
===============================

The reference model in ``model/`` builds the ADC stream that the testbench
drives into the chip and the results that the chip must return for it. It
contains a Bluetooth LE 1M transmitter, a model of the 40-channel band and
the 6-bit ADC, and a floating-point receiver that decodes every case again
from the committed files. The receiver shows that the stimulus is sound. It
is not bit-exact with the RTL, and the testbench never compares against it.

Transmitter
-----------

Each packet is built as on air, as the Bluetooth Core Specification (Vol 6,
Part B) requires. Every field but the CRC is sent LSB first:

============= =================================================================
field         content
============= =================================================================
preamble      8 alternating bits whose first bit equals the access address's LSB
access        32 bits, with chosen bits inverted in the error case
header        LLID 2, random NESN, SN and MD, CP set when there is a tone
              extension, Length
CTEInfo       CTETime in 8 us units, CTEType 0 (only when CP is set)
payload       Length random bytes
CRC           CRC-24 over header, CTEInfo and payload, sent from position 23
              down to position 0
tone          CTETime x 8 us of 1 bits, neither whitened nor in the CRC
============= =================================================================

The CRC register starts with the LSB of the entry's initial value in position
0. Whitening covers the PDU and the CRC, with the register started from the
RF channel index. The encoder reproduces two sample packets of the Core
Specification (Vol 6, Part C, Sample data) bit for bit, an LL data PDU and an
LL_CHANNEL_MAP_IND with CTEInfo and its tone. ``model/test_ble.py`` keeps
that check.

The bits are modulated as GFSK with BT 0.5 and modulation index 0.5 (a 1 is
+250 kHz) at 96 samples a bit. The tone extension is therefore a steady
+250 kHz. The envelope rises over the 2 us before the first preamble bit and
falls over the 2 us after the last bit, with a raised cosine, to keep the
packet's edges from spreading into the neighbouring channels. Under the
falling ramp the last bit's frequency is held. The Core Specification says
nothing of what a transmitter sends while its power rises, so each packet
chooses what it sends under the rising ramp:

=========== ===================================================================
ramp        frequency under the rising ramp
=========== ===================================================================
alternation the preamble's alternation continued backward for two bits
first       the first preamble bit's frequency held, as from a modulator that
            is fed the first bit while the power amplifier ramps up
carrier     the bare carrier, which the Gaussian filter smooths into the first
            bit over about a bit
=========== ===================================================================

Every case of the chip testbench uses the alternation. The lane's
acquisition runs use all three (demodulator lane document, section
Verification).

Band and ADC
------------

RF channel ``k`` is mixed to ``(2k - 38)`` MHz around 2440 MHz. Each channel
has its own random frequency offset of up to 20 kHz either way for the whole
case, and each packet starts with a random carrier phase. A higher RF frequency gives a higher baseband frequency (I + jQ
turns forward). White complex noise covers the whole 96 MHz band. The sum is
rounded to integers and clipped to -32..31 for I and Q. Sample ``n`` is the
value at time ``n / 96 MHz``, and sample 0 is the first line of ``adc.mem``.

Signal levels
~~~~~~~~~~~~~

Every packet has an amplitude ``A`` of 2.2 LSB, that is 4.84 LSB² of power,
and the noise is 2.0 LSB² across the band (I and Q together). Rounding adds
1/12 LSB² to each of I and Q, and we count it as white noise too.

=============================================== ===================
quantity                                        value
=============================================== ===================
channel power A²                                4.84 LSB²
noise and rounding over 96 MHz                  2.0 + 0.17 LSB²
noise in a channel's 1.2 MHz                    2.17 x 1.2 / 96 =
                                                0.027 LSB²
SNR in 1.2 MHz                                  4.84 / 0.027 = 179,
                                                22.5 dB
power with 40 channels on                       40 x 4.84 + 2.17 =
                                                196 LSB²
RMS of I or Q with 40 channels on               sqrt(196 / 2) = 9.9
                                                LSB
full scale over RMS                             32 / 9.9 = 3.2
=============================================== ===================

The ADC's range must be shared out between the 40 channels, not spent on the
noise. With the same 196 LSB² spent on noise alone, a channel's 1.2 MHz
would hold 2.5 LSB² of it, and each channel would need 250 LSB² for 20 dB,
more than the whole range. So the channels carry almost all of the ADC
power, and the noise is a floor 22.5 dB below each channel.

In the workload the measured RMS is 9.66 LSB for I and 9.70 LSB for Q while
the packets are on, and 0.20% of those samples are clipped in I or Q. The
rounding and clipping error measures 0.182 LSB² against the 0.167 LSB²
assumed above. The other cases use the same amplitude and noise, so their
SNR is the same and their RMS is lower (1.8 to 3.5 LSB).

Reference receiver
------------------

The receiver in ``model/receiver.py`` uses the same bin plan as the chip. Bin
``b`` is centred at ``b`` x 2 MHz, RF channel ``k`` is bin ``(k - 19) mod
48``, and a bin set is formed every 24 input samples from the chip's own
192-tap prototype (``model/pfb_coefficients.py``), which gives 4 samples a
bit. Two banks can be used. The float bank applies the prototype, scaled to
unit gain at DC, without rounding and takes about a second for all cases, so
``make check-cases`` uses it. ``make model`` runs the channelizer's bit-exact
model (``model/channelizer.py``) instead, which takes about four minutes.

For each channel the receiver takes the phase change over each microsecond
(the sum of four discriminator outputs), slices it and compares every 32-bit
window with each enabled access address. A window within three errors is
recorded, so a packet with three address errors is seen and shown to stay
out of reach of a match within two, or within its entry's limit from release
1.1 on (section Limits of release 1.1). The best alignment is refined to a
fraction of a bin sample from the correlation's peak. The frequency offset
is taken as the mean of the 8 preamble bits and removed before the PDU is
sliced, dewhitened and checked. Where it is over 40 kHz it is removed
before the address is sliced as well, so that carriers up to the Core
Specification's 150 kHz off are found. Below 40 kHz the estimate of eight
bits is about as large as the offset itself, and removing it moved an
inverted address bit of the error case across. Only data channel headers
have a CP bit, so on RF channels 0, 12 and 39 the receiver takes bit 5 of
the header as ChSel and reads no CTEInfo.

For every case ``make check-cases`` requires that each packet meant to be
received matches exactly once with no more address errors than were sent,
that its PDU bytes and CRC result equal the expected ones, that its
completing sample is within 12 samples of the expected one, and that no other
window matches within two errors. It also requires that a packet with three
address errors never matches within two. Results on the committed cases:

========= ======= ========= ========= ============ =============== ===========
case      samples received  rejected  PDU bit      completing      smallest
                                      errors       sample error    eye
========= ======= ========= ========= ============ =============== ===========
workload  35,040  40        0         0 of 1,704   -2.2 to +2.5    0.35
single    29,952  2         0         0 of 80      -0.3 to +2.0    0.47
errors    40,000  9         9         0 of 304     -1.2 to +3.8    0.39
traffic   30,000  12        0         0 of 392     -3.4 to +1.9    0.40
restart   10,368  40        0         0 of 960     -2.0 to +2.7    0.39
advert.   125,160 12        0         0 of 2,280   -1.5 to +1.5    0.38
cut       165,192 16        0         0 of 6,864   -2.1 to +3.2    0.35
noise     868,048 3,000     0         0 of 71,400  -3.6 to +4.4    0.31
clean     453,328 720       0         0 of 22,952  -1.4 to +1.6    0.48
offset    103,888 160       0         0 of 5,120   -1.2 to +1.3    0.47
========= ======= ========= ========= ============ =============== ===========

The table is from the float bank. The eye is the smallest decision value
over the header, payload and CRC bits as a fraction of the ideal pi/2 phase
change of a bit. It is small because of the Gaussian filter's intersymbol
interference on alternating bits, not because of noise.

Through the bit-exact channelizer every case passes the same checks, with no
PDU bit errors and the same smallest eyes within 0.01. The completing sample
is found within -3.5 to +4.2 samples, and the phase steps are within 3.7/256
turn RMS and 12.1/256 turn at most. A channel's bins have an amplitude of
about 55 LSB of the 12-bit bin, and the noise alone gives 5.6 LSB RMS, so the
bins keep 31 dB of headroom and the noise stays well above their rounding.

Margin
~~~~~~

``make model`` raises the noise of the workload in steps and decodes four
noise draws at each step. The first errors appear 9 dB above the committed
level, so the float receiver has 8 dB in hand.

============== ========== ========== ============== =============
noise raised   PDU bits   bit errors packets lost   smallest eye
============== ========== ========== ============== =============
0 dB           6,912      0          0              0.32
6 dB           6,912      0          0              0.16
8 dB           6,912      0          0              0.06
9 dB           6,912      1          0              0.02
12 dB          6,744      20         4              0
============== ========== ========== ============== =============

Expected values
---------------

The completing sample of a packet is the last ADC sample of its 32nd access
address bit, ``start + 40 x 96 - 1`` where ``start`` is the first sample of
the preamble. It is exact in the transmitter's time base, since every bit is
exactly 96 samples. The receiver finds it within 3.8 samples in every case
above.

The tone extension is sampled as the interface document describes in section
Tone extension. Taking the guard period's start as 0, the 8 reference pairs
lie at 4.5, 5.5, ... 11.5 us and the slot pairs at 13.5, 15.5, ... us. The
expected phase step of a pair is ``(250 kHz + offset) x spacing``, rounded
to 1/256 turn and written in -128..127, where the spacing is 1 us in the
reference period and 2 us from the first slot on. Steps of 2 us lie close to
half a turn (128 ± 10), so the bench must compare steps modulo 256. The
float receiver's steps differ from the expected ones by 3.5/256 turn RMS and
11.4/256 turn at most (workload), and 12.1/256 turn through the bit-exact
channelizer, so a bench tolerance must be wider than that and allow for the
chip's 8-bit pairs.

Cases
-----

Every case but the restart case starts with about 2,000 samples of noise
alone (the first preamble bit is at sample 2,048 or later), so every lane
searches in noise before the first packet. Both access-address entries are
enabled in every case:

===== ============ ==================
entry address      CRC initial value
===== ============ ==================
0     0x8E89BED6   0x555555
1     0x71764129   0x3A5C9B
===== ============ ==================

============ ===================================================================
case         content
============ ===================================================================
workload     All 40 channels start at sample 2,048 with 1 to 4 payload bytes,
             and the 37 data channels carry a 160 us tone extension (82 IQ
             pairs). The packets on RF channels 0, 12 and 39 have none, because
             there bit 5 of the header is ChSel and not CP. The last packet ends
             at sample 28,928, 280 us or 40,320 core cycles after the first
             sample.
single       A 3-byte packet without a tone extension on channel 8 at sample
             2,048, then a 2-byte packet with a 16 us extension (10 pairs) on
             channel 27 at sample 16,000, after the first has ended.
errors       Eighteen 2-byte packets 16 us apart on eighteen channels, six on
             each lane. The inverted address bits are chosen by hand so that
             each lane meets every case of its byte and nibble counts: one
             error in the upper nibble of three bytes, three errors in one
             nibble or in one byte, two in one nibble, and the last bit (bit
             31, which the lane decides in the visit that compares) with one or
             two others. Bit 0 is never inverted. The nine packets with 3
             errors must not be received. One packet without address errors
             has one CRC bit inverted, so its CRC good flag is 0, and two carry
             a 16 us extension.
traffic      Two packets on each of channels 2, 9, 16, 23, 30 and 37, which
             cover each residue of the bin index modulo 3 twice. A new packet
             starts on each channel about every 120 us, and the channels are
             staggered by 8 us so packets overlap all the time. Packets carry
             1 to 3 bytes, and two carry a 16 us extension. No
             packet lasts over 112 us.
restart      A 1-byte packet on every channel, its preamble starting within
             the first 96 samples, each at its own phase of the symbol (53
             samples further on for each channel, modulo 96). Its sample 0
             lies 3 bin sets after the ADC reset instead of 20, so every
             preamble begins in bin sets 3 to 6 after the reset, while the
             filter still zeroes the samples from before it. The rise of each
             packet before sample 0 is cut off. The last 960 samples are noise
             alone, which the testbench plays to fill the delay line first.
advertising  ADV_IND (header byte 0 0x60, ChSel 1 and TxAdd 1) with Length 6
             to 37 and random payload, four on each of RF channels 0, 12 and 39,
             40 us apart on a channel, with entry 0's address and CRC initial
             value.
cut          Four packets of Length 200 on channels 7, 17, 24 and 31 (lanes 0,
             1, 2 and 0), starting 3 us apart from sample 2,048, then from
             sample 36,000 on one short packet on each of twelve other channels.
             The long packets stay on air to the end of the case.
noise        3,000 packets of 0 to 2 payload bytes in 75 rounds of 120 us, one
             on every channel in each round, each with its own carrier offset
             within 20 kHz, phase and start within the first 4 us of the round.
             Written at build time.
clean        As noise, with no noise, 0 to 4 payload bytes, A from 2.2 to 2.7
             LSB for each packet, and 36 rounds of 130 us on even and odd
             channels in turn (720 packets). Both entries are written with
             MAX_ERRORS 0. Written at build time.
offset       As clean, with A = 3.0 LSB and the carrier exactly 150 kHz above
             or below the channel centre, in 8 rounds (160 packets), and both
             entries at MAX_ERRORS 2.
============ ===================================================================

The workload sets the throughput figure. Each packet on a data channel
returns 4 stamp bytes, 4 to 7 PDU bytes, a pad byte when needed and 164 IQ
bytes, which is 8 pages, and each of the three on the advertising channels
one page, so the 40 packets need 299 pages or 19,136 core cycles at 72 MB/s.
Pages leave while the packets are received, since the tone extensions fill
the buffer at about 41 MB/s. The last 37 pages close as the extensions end
and need 2,368 cycles, so the last byte leaves about 40,320 + 240 + 2,368 =
42,928 cycles after the first sample, inside the 50,000 of the requirement.

Case files
----------

Each case has two files in ``tests/cases/<case>/``, read with ``$readmemh``.
The first line of each says how the file was generated, and lines starting
with ``//`` are comments.

``adc.mem`` holds one sample a line as 3 hex digits, ``{Q[5:0], I[5:0]}`` in
two's complement. The testbench drives sample ``n`` about 2 ns after edge
``n`` of ``adc_clk`` (even ``n`` on a rising edge, odd ``n`` on a falling
edge), starting on the first rising edge after the chip is programmed, and
drives 0 before and after the file.

``expect.mem`` holds 32-bit words in this order:

=========================== =====================================================
word                        content
=========================== =====================================================
format                      0xB1E00002
samples                     number of lines in adc.mem
lead                        frames from the ADC reset to the case's first sample
N                           number of access-address entries (at most 2)
N pairs                     access address, then {enable in bit 31, CRC initial
                            value in bits 23:0}
P                           number of packets, in order of completing sample
per packet                  RF channel (0 to 39), entry index, flags, completing
                            sample, newest sample of the deciding bin set
                            (0xFFFFFFFF when not received), number of PDU bytes
                            B, number of IQ pairs Q,
                            then ceil(B/4) words of PDU bytes (byte 0 in bits
                            7:0), then Q phase steps
end                         0xE0F0E0F0
=========================== =====================================================

The PDU bytes are the header, CTEInfo when CP is set, and the payload, as
sent before whitening. A phase step is a signed 32-bit count of 1/256 turns
from the previous pair, and the first pair's word is 0. The flags are:

==== ==========================================================================
bit  meaning
==== ==========================================================================
0    the CRC good flag is expected to be 1
1    the packet must be received (0 for a packet with 3 address errors, or
     with more than its entry's limit from release 1.1 on, which must not
     appear)
2    the packet may be truncated or lost (for the testbench's own runs, always
     0 in the files)
==== ==========================================================================

``make cases`` writes the cases from fixed seeds, and ``make check-cases``
fails when the committed files differ from a fresh generation, when the
sample packets of the Core Specification are not reproduced, or when the
reference receiver finds any fault above.

Limits of release 1.1
---------------------

Release 1.1 gives each access-address entry its own limit of bit errors,
the MAX_ERRORS field of AA_CONFIG (specification, section Access-address
match). The model of release 1.0 in ``model/`` stays as it is. The change is
the patch ``eco/aa_errors/model.patch``, which ``make aa-copy`` applies to
the copy of the model in ``build/aa_errors/source``.

With the patch, an entry of the table carries the limit that the host
writes, and the model stores it as the register does (a written 3 becomes
2). Where an entry has no limit, as in every case of release 1.0, it is 2.
The bit-exact lane opens a packet for the lowest enabled entry whose errors
are within that entry's limit, the flags of ``expect.mem`` mark a packet as
received when its address errors are within its entry's limit, and the
reference receiver requires that no window matches beyond an entry's limit.
The cases of release 1.0 come out of the patched model unchanged.

Three new cases judge the limits, each with its own table. Every case has
24 packets of 1 to 3 payload bytes, eight on channels of each lane and
started 8 us apart, so that about 12 are on air at a time. On each lane, each
entry carries one packet with 0, 1, 2 and 3 address errors. The inverted
bits are the first address bit (bit 0), the middle ones (bits 15 and 16),
the last bits before the decided one (bits 29 and 30), and the decided bit
31, in these sets:

======= ===============================================================
errors  inverted address bits
======= ===============================================================
1       0; 16; 30; 31
2       0 and 31; 15 and 16; 30 and 31; 0 and 30
3       0, 16 and 31; 0, 15 and 30; 29, 30 and 31; 0, 1 and 2
======= ===============================================================

========== ============== ============== ==================================
case       entry 0 limit  entry 1 limit  packets received of 24
========== ============== ============== ==================================
limits_0_1 0              1              9 (entry 0 with no error, entry 1
                                         with up to one)
limits_2_0 2              0              12
limits_1_3 1              3, stored as 2 15
========== ============== ============== ==================================

The entries hold the two addresses and CRC initial values of the other
cases. These addresses differ in all 32 bits, so a packet can only match its
own entry, and the lowest-entry rule is left to the unit bench of the
comparator.

An inverted bit 0 repeats the preamble's last bit, and the Gaussian filter
then leaves that bit with a smaller eye. The seeds are 11, 12 and 15. With
13 for limits_1_3, the reference receiver on the bit-exact bank saw a window
within two errors on channel 9 just after a packet on channel 10 had ended.
With 14, both banks read one of three inverted bits of a packet as sent
correctly. For both seeds the bit-exact lane opened exactly the planned
packets. On the committed cases both banks agree with the plan:

========== ========= ========= ========== ===================== =====================
case       received  rejected  PDU bit    completing sample     completing sample
                               errors     error, float bank     error, bit-exact bank
========== ========= ========= ========== ===================== =====================
limits_0_1 9         15        0 of 280   -3.6 to +1.4          -3.7 to +1.7
limits_2_0 12        12        0 of 376   -3.9 to +2.7          -4.0 to +2.6
limits_1_3 15        9         0 of 480   -3.7 to +2.6          -3.6 to +2.3
========== ========= ========= ========== ===================== =====================

``expect.mem`` of these cases has the format word 0xB1E00003. It differs
from 0xB1E00002 only in the entry's second word, which is the AA_CONFIG
value that the testbench writes: enable in bit 31, the limit as written
(0 to 3) in bits 25:24 and the CRC initial value in bits 23:0. The files are
committed in ``eco/aa_errors/cases``. ``make aa-cases`` writes them again
with the patched model, and ``make aa-check-cases`` fails when they differ
from a fresh generation, when the patched model writes any case of release
1.0 differently, or when the reference receiver of the patched model finds
a fault in any case.
