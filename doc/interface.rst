dunmurry-blerx interface
========================

dunmurry-blerx takes a 12-bit DDR sample bus on its west edge and sends the
packets that it receives on all 40 channels as a byte stream of 32-byte pages
on its east edge. A host configures it and reads its status through a serial
register ring. Everything that a board, a host or a testbench sees at the pads
is given here, completely enough to verify the chip from.

Pads
----

The die has 64 pads, 17 on the west and east edges and 15 on the north and
south edges, listed in order (west and east from north to south, north and
south from west to east). Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``.

===== ======================================================================
edge  pads in order
===== ======================================================================
west  IOVDD, adc_data[11:6] (11 first), VDD, adc_clk, VSS, adc_data[5:0] (5
      first), IOVSS
east  IOVDD, out_data[7:4] (7 first), VDD, out_clk, VSS, out_data[3:0] (3
      first), out_valid, out_sop, out_hold, irq, IOVSS
north IOVDD, strap[0], strap[1], VDD, VSS, test_mode, scan_en, core_clk,
      core_rst_n, sync_in, VDD, VSS, strap[2], strap[3], IOVSS
south IOVDD, adc_rst_n, strap[4], VDD, VSS, strap[5], strap[6], ring_clk,
      ring_cs_n, ring_sdi, VDD, VSS, ring_sdo, ring_rst_n, IOVSS
===== ======================================================================

============ ===== ====== =================================================
signal       dir   clock  meaning
============ ===== ====== =================================================
core_clk     in           144 MHz core clock
core_rst_n   in    async  core reset, active low
adc_clk      in           48 MHz forwarded ADC clock
adc_data     in    adc    I in [5:0], Q in [11:6], two's complement, one
                          sample after each edge of adc_clk
adc_rst_n    in    async  ADC capture reset, active low
ring_clk     in           ring clock, free running at any rate up to
                          10 MHz
ring_rst_n   in    async  ring reset, active low
ring_cs_n    in    ring   frame select, active low
ring_sdi     in    ring   serial data in
ring_sdo     out   ring   serial data out
out_clk      out          72 MHz forwarded output clock
out_data     out   out    stream byte
out_valid    out   out    out_data holds a byte
out_sop      out   out    first byte of a page
out_hold     in    async  host asks the stream to stop
irq          out   async  level interrupt
sync_in      in    async  zeroes the time stamp counter on its rising edge
strap[6:0]   in    async  board configuration, read through the ring
test_mode    in    static scan test mode
scan_en      in    core   scan shift enable, changed only by the tester
============ ===== ====== =================================================

Pad timing
~~~~~~~~~~

Every budget is taken at the pad, against the clock pad's edge.

============================== =========================================
interface                      budget
============================== =========================================
adc_data to adc_clk            valid 0 to 4.2 ns after each adc_clk edge
out_data, out_valid, out_sop   change 0 to 6.5 ns before the rising
                               edge of out_clk, into 10 pF
ring_sdi, ring_cs_n            valid 45 ns after the rising ring_clk edge
ring_sdo                       valid 45 ns before the next rising edge
tester pins (shift, capture)   16 ns in and out, against core_clk
============================== =========================================

Tester pins
~~~~~~~~~~~

The tester holds ``test_mode`` high for the whole test. ``core_clk`` then
clocks the whole chip at 40 ns, ``out_clk`` toggles at 80 ns, the
``adc_clk`` and ``ring_clk`` pads are unused, and ``core_rst_n`` resets every
domain through the bypass muxes. ``adc_rst_n`` and ``ring_rst_n`` must be
held at 1 in shift and capture. Each still clears the two flops of its reset
synchroniser at once, and those flops are in the chains, so either pin low
cuts a chain.

========= ========= ======== ==================================================
mode      test_mode scan_en  use of the pins
========= ========= ======== ==================================================
shift     1         1        scan chain ``n`` enters on ``adc_data[n]`` and
                             leaves on ``out_data[n]``, eight chains
capture   1         0        one functional cycle of every flop between shifts
========= ========= ======== ==================================================

In both modes the tester drives ``adc_data``, ``ring_sdi`` and ``ring_cs_n``
and samples ``out_data``, ``out_valid``, ``out_sop`` and ``ring_sdo`` 16 ns
from the rising ``core_clk`` edge. While ``test_mode`` is high,
``out_data`` carries the scan outputs.

``scan_en`` changes twice in every pattern. It falls after the last shift
edge, so that the next edge captures, and rises after the capture edge.
Like the other tester inputs it changes 16 ns after a rising ``core_clk``
edge and no earlier, so each change is settled for the edge that follows.

Pinout
------

The table below gives every pad as it stands in the final layout, in the
order of the Pads table. Signal pads switch between IOVSS and IOVDD. VDD and
VSS pads feed the core grid, and IOVDD and IOVSS pads feed the pad ring
only. The last four columns give the use of each pad in the modes of the
sign-off constraints:

- ``clock`` with a period: a clock is defined on the pad.
- ``core_clk / 2``: the forwarded clock, toggled by ``core_clk``.
- a clock and a delay: data timed against that clock at the pad, valid that
  long after its edge (inputs) or required that long before it (outputs).
  DDR marks a bus timed against both edges.
- ``held 0`` or ``held 1``: a static pin that the mode fixes.
- a level, a clock and a delay (``scan_en``): the level of the mode, with
  the change into the next mode timed like a tester input.
- ``async``: asynchronous, entering through a synchroniser or leaving as a
  level.
- ``scan in n`` and ``scan out n``: head and tail of scan chain ``n``, timed
  at 16 ns against ``core_clk`` like the other tester pins.
- ``unused``: ignored by the chip in that mode.

For example, ``adc_data[3]`` is a DDR input on ``adc_clk`` in func and bist,
the head of chain 3 in shift, and a tester input in capture.

.. Pinout table, generated by scripts/pinout.py from the final layout. Do not edit.

The die is 2700 x 2770 um with its origin at the south-west corner.
Coordinates are the centres of the pad cells. Every bond pad
(``bondpad_70x70``) is centred on its pad cell's position along the edge and
105 um inside the die edge.

===== ===== ======= ======= =================== ============ ====== ======== ================== ================== ================= =================
side  order x (um)  y (um)  pad cell            signal       dir    supply   func               bist               shift             capture
===== ===== ======= ======= =================== ============ ====== ======== ================== ================== ================= =================
west  1     230.00  2361.00 sg13g2_IOPadIOVdd   IOVDD        power  pad ring supply             supply             supply            supply
west  2     230.00  2239.00 sg13g2_IOPadIn      adc_data[11] in     IOVDD    adc_clk 4.2 ns DDR adc_clk 4.2 ns DDR core_clk 16 ns    core_clk 16 ns
west  3     230.00  2117.00 sg13g2_IOPadIn      adc_data[10] in     IOVDD    adc_clk 4.2 ns DDR adc_clk 4.2 ns DDR core_clk 16 ns    core_clk 16 ns
west  4     230.00  1995.00 sg13g2_IOPadIn      adc_data[9]  in     IOVDD    adc_clk 4.2 ns DDR adc_clk 4.2 ns DDR core_clk 16 ns    core_clk 16 ns
west  5     230.00  1873.00 sg13g2_IOPadIn      adc_data[8]  in     IOVDD    adc_clk 4.2 ns DDR adc_clk 4.2 ns DDR core_clk 16 ns    core_clk 16 ns
west  6     230.00  1751.00 sg13g2_IOPadIn      adc_data[7]  in     IOVDD    adc_clk 4.2 ns DDR adc_clk 4.2 ns DDR scan in 7         core_clk 16 ns
west  7     230.00  1629.00 sg13g2_IOPadIn      adc_data[6]  in     IOVDD    adc_clk 4.2 ns DDR adc_clk 4.2 ns DDR scan in 6         core_clk 16 ns
west  8     230.00  1507.00 sg13g2_IOPadVdd     VDD          power  core     supply             supply             supply            supply
west  9     230.00  1385.00 sg13g2_IOPadIn      adc_clk      in     IOVDD    clock 20.833 ns    clock 20.833 ns    unused            unused
west  10    230.00  1263.00 sg13g2_IOPadVss     VSS          ground core     supply             supply             supply            supply
west  11    230.00  1141.00 sg13g2_IOPadIn      adc_data[5]  in     IOVDD    adc_clk 4.2 ns DDR adc_clk 4.2 ns DDR scan in 5         core_clk 16 ns
west  12    230.00  1019.00 sg13g2_IOPadIn      adc_data[4]  in     IOVDD    adc_clk 4.2 ns DDR adc_clk 4.2 ns DDR scan in 4         core_clk 16 ns
west  13    230.00  897.00  sg13g2_IOPadIn      adc_data[3]  in     IOVDD    adc_clk 4.2 ns DDR adc_clk 4.2 ns DDR scan in 3         core_clk 16 ns
west  14    230.00  775.00  sg13g2_IOPadIn      adc_data[2]  in     IOVDD    adc_clk 4.2 ns DDR adc_clk 4.2 ns DDR scan in 2         core_clk 16 ns
west  15    230.00  653.00  sg13g2_IOPadIn      adc_data[1]  in     IOVDD    adc_clk 4.2 ns DDR adc_clk 4.2 ns DDR scan in 1         core_clk 16 ns
west  16    230.00  531.00  sg13g2_IOPadIn      adc_data[0]  in     IOVDD    adc_clk 4.2 ns DDR adc_clk 4.2 ns DDR scan in 0         core_clk 16 ns
west  17    230.00  409.00  sg13g2_IOPadIOVss   IOVSS        ground pad ring supply             supply             supply            supply
east  1     2470.00 2361.00 sg13g2_IOPadIOVdd   IOVDD        power  pad ring supply             supply             supply            supply
east  2     2470.00 2239.00 sg13g2_IOPadOut16mA out_data[7]  out    IOVDD    out_clk 6.5 ns     out_clk 6.5 ns     scan out 7        core_clk 16 ns
east  3     2470.00 2117.00 sg13g2_IOPadOut16mA out_data[6]  out    IOVDD    out_clk 6.5 ns     out_clk 6.5 ns     scan out 6        core_clk 16 ns
east  4     2470.00 1995.00 sg13g2_IOPadOut16mA out_data[5]  out    IOVDD    out_clk 6.5 ns     out_clk 6.5 ns     scan out 5        core_clk 16 ns
east  5     2470.00 1873.00 sg13g2_IOPadOut16mA out_data[4]  out    IOVDD    out_clk 6.5 ns     out_clk 6.5 ns     scan out 4        core_clk 16 ns
east  6     2470.00 1751.00 sg13g2_IOPadVdd     VDD          power  core     supply             supply             supply            supply
east  7     2470.00 1629.00 sg13g2_IOPadOut16mA out_clk      out    IOVDD    core_clk / 2       core_clk / 2       core_clk / 2      core_clk / 2
east  8     2470.00 1507.00 sg13g2_IOPadVss     VSS          ground core     supply             supply             supply            supply
east  9     2470.00 1385.00 sg13g2_IOPadOut16mA out_data[3]  out    IOVDD    out_clk 6.5 ns     out_clk 6.5 ns     scan out 3        core_clk 16 ns
east  10    2470.00 1263.00 sg13g2_IOPadOut16mA out_data[2]  out    IOVDD    out_clk 6.5 ns     out_clk 6.5 ns     scan out 2        core_clk 16 ns
east  11    2470.00 1141.00 sg13g2_IOPadOut16mA out_data[1]  out    IOVDD    out_clk 6.5 ns     out_clk 6.5 ns     scan out 1        core_clk 16 ns
east  12    2470.00 1019.00 sg13g2_IOPadOut16mA out_data[0]  out    IOVDD    out_clk 6.5 ns     out_clk 6.5 ns     scan out 0        core_clk 16 ns
east  13    2470.00 897.00  sg13g2_IOPadOut16mA out_valid    out    IOVDD    out_clk 6.5 ns     out_clk 6.5 ns     core_clk 16 ns    core_clk 16 ns
east  14    2470.00 775.00  sg13g2_IOPadOut16mA out_sop      out    IOVDD    out_clk 6.5 ns     out_clk 6.5 ns     core_clk 16 ns    core_clk 16 ns
east  15    2470.00 653.00  sg13g2_IOPadIn      out_hold     in     IOVDD    async              async              async             async
east  16    2470.00 531.00  sg13g2_IOPadOut16mA irq          out    IOVDD    async              async              async             async
east  17    2470.00 409.00  sg13g2_IOPadIOVss   IOVSS        ground pad ring supply             supply             supply            supply
north 1     419.00  2540.00 sg13g2_IOPadIOVdd   IOVDD        power  pad ring supply             supply             supply            supply
north 2     552.00  2540.00 sg13g2_IOPadIn      strap[0]     in     IOVDD    async              async              async             async
north 3     685.00  2540.00 sg13g2_IOPadIn      strap[1]     in     IOVDD    async              async              async             async
north 4     818.00  2540.00 sg13g2_IOPadVdd     VDD          power  core     supply             supply             supply            supply
north 5     951.00  2540.00 sg13g2_IOPadVss     VSS          ground core     supply             supply             supply            supply
north 6     1084.00 2540.00 sg13g2_IOPadIn      test_mode    in     IOVDD    held 0             held 0             held 1            held 1
north 7     1217.00 2540.00 sg13g2_IOPadIn      scan_en      in     IOVDD    held 0             held 0             1, core_clk 16 ns 0, core_clk 16 ns
north 8     1350.00 2540.00 sg13g2_IOPadIn      core_clk     in     IOVDD    clock 6.944 ns     clock 6.944 ns     clock 40 ns       clock 40 ns
north 9     1483.00 2540.00 sg13g2_IOPadIn      core_rst_n   in     IOVDD    async              async              async             async
north 10    1616.00 2540.00 sg13g2_IOPadIn      sync_in      in     IOVDD    async              async              async             async
north 11    1749.00 2540.00 sg13g2_IOPadVdd     VDD          power  core     supply             supply             supply            supply
north 12    1882.00 2540.00 sg13g2_IOPadVss     VSS          ground core     supply             supply             supply            supply
north 13    2015.00 2540.00 sg13g2_IOPadIn      strap[2]     in     IOVDD    async              async              async             async
north 14    2148.00 2540.00 sg13g2_IOPadIn      strap[3]     in     IOVDD    async              async              async             async
north 15    2281.00 2540.00 sg13g2_IOPadIOVss   IOVSS        ground pad ring supply             supply             supply            supply
south 1     419.00  230.00  sg13g2_IOPadIOVdd   IOVDD        power  pad ring supply             supply             supply            supply
south 2     552.00  230.00  sg13g2_IOPadIn      adc_rst_n    in     IOVDD    async              async              held 1            held 1
south 3     685.00  230.00  sg13g2_IOPadIn      strap[4]     in     IOVDD    async              async              async             async
south 4     818.00  230.00  sg13g2_IOPadVdd     VDD          power  core     supply             supply             supply            supply
south 5     951.00  230.00  sg13g2_IOPadVss     VSS          ground core     supply             supply             supply            supply
south 6     1084.00 230.00  sg13g2_IOPadIn      strap[5]     in     IOVDD    async              async              async             async
south 7     1217.00 230.00  sg13g2_IOPadIn      strap[6]     in     IOVDD    async              async              async             async
south 8     1350.00 230.00  sg13g2_IOPadIn      ring_clk     in     IOVDD    clock 100 ns       clock 100 ns       unused            unused
south 9     1483.00 230.00  sg13g2_IOPadIn      ring_cs_n    in     IOVDD    ring_clk 45 ns     ring_clk 45 ns     core_clk 16 ns    core_clk 16 ns
south 10    1616.00 230.00  sg13g2_IOPadIn      ring_sdi     in     IOVDD    ring_clk 45 ns     ring_clk 45 ns     core_clk 16 ns    core_clk 16 ns
south 11    1749.00 230.00  sg13g2_IOPadVdd     VDD          power  core     supply             supply             supply            supply
south 12    1882.00 230.00  sg13g2_IOPadVss     VSS          ground core     supply             supply             supply            supply
south 13    2015.00 230.00  sg13g2_IOPadOut16mA ring_sdo     out    IOVDD    ring_clk 45 ns     ring_clk 45 ns     core_clk 16 ns    core_clk 16 ns
south 14    2148.00 230.00  sg13g2_IOPadIn      ring_rst_n   in     IOVDD    async              async              held 1            held 1
south 15    2281.00 230.00  sg13g2_IOPadIOVss   IOVSS        ground pad ring supply             supply             supply            supply
===== ===== ======= ======= =================== ============ ====== ======== ================== ================== ================= =================

.. End of the generated pinout table

Time stamps
-----------

``stamp_timer`` counts ``core_clk`` cycles in 32 bits and wraps. A rising
edge of ``sync_in`` (held at least 3 core cycles each way) zeroes it. The
timer reads 0 after the third rising ``core_clk`` edge that follows the edge
at the pad.

A core reset zeroes the timer too. It holds 0 until the third rising
``core_clk`` edge after ``core_rst_n`` rises and counts from there, so it
reads 1 after the fourth edge, as after a ``sync_in`` edge. A ``sync_in``
that is already high when the reset ends counts as a rising edge and zeroes
the timer again on the sixth edge.

The ADC stream is cut into bin sets of 24 samples. The tag of a bin set is
the timer value at the core cycle in which its last sample was seen in the
core domain. The stamp of a packet is the tag of the bin set in which the
last bit of its access address was decided, plus 108 cycles
(``STAMP_LATENCY``).

Bin sets restart after an ADC reset. When ``adc_rst_n`` rises with
CONTROL.RX_ENABLE at 1, at least 5 ns before a rising ``adc_clk`` edge, the
first bin set starts with the sample captured on the fourth rising edge after
the release, and every later one 24 samples on.

For the host, the stamp follows the capture of the last sample of the access
address on air by the latency (specification, section Time stamps and
latency). That latency depends on where the end of the address falls
between bin samples (36 cycles) and on the symbol timing that the lane finds
on the preamble, which can move the decision by one bin sample either way.
The stamps of all packets therefore lie within a window of 109 cycles
(three bin samples and the cycle of crossing). Where the lane decides a bit
against its end on air is not known to better than a few samples, so the
window is placed by measurement, and the host must allow for 223 to 332
cycles on every packet. The bench of commit 1b538e7 measured 238 to 297
cycles on every undisturbed packet of its runs (verification document,
section Results), 15 cycles inside the window at its low end and 35 at its
high end. The latency can pass the specification's 300 cycles on any
packet, and it misses the spread of one cycle.

Output stream
-------------

The host samples ``out_data``, ``out_valid`` and ``out_sop`` on the rising
edge of ``out_clk``. Bytes leave in pages of 32 bytes, in the order in which
pages were closed, with ``out_sop`` high on byte 0 of each page and
``out_valid`` high on all 32 bytes. Between pages ``out_valid`` may be low
for any number of cycles.

While ``out_hold`` is high, no new page starts. A page already started is
sent whole. ``out_hold`` is synchronised, so a page may still start up to 4
``out_clk`` cycles after ``out_hold`` rises.

Page format
~~~~~~~~~~~

Each page holds its header in bytes 0 to 7 and up to 24 data bytes in bytes
8 to 31. Multi-byte fields are little endian. The header is written when the
page closes, so it always has room for the result of the packet.

====== ====== ============================================================
byte   bits   field
====== ====== ============================================================
0      5:0    RF channel, 0 to 39 (centre 2402 + 2 x channel MHz)
0      6      first page of the packet
0      7      last page of the packet
1      7:0    sequence number of the page on its channel, counting from 0
              after a core reset and after BIST, and wrapping at 256
2      4:0    valid data bytes in this page, 0 to 24
2      7:5    index of the matched access address
3      0      CRC good (last page only), 0 whenever truncated is 1
3      1      truncated: the packet ended early for lack of pages, or
              because RX_ENABLE or its channel's enable bit went low, or
              for BIST (last page only)
3      7:2    zero
4..7          number of IQ pairs stored in the packet's pages (last page
              only), 16 bits, then 16 zero bits
8..31         data bytes; bytes past the valid length are undefined
====== ====== ============================================================

The fields marked last page only (byte 3 bits 1:0 and bytes 4 and 5) are
zero on every other page. For example, a packet truncated in its tone
extension for lack of pages has CRC good at 0 even when its CRC was good.

The data bytes of a packet, across its pages in sequence order, are:

============= ==============================================================
bytes         content
============= ==============================================================
4             stamp, 32 bits
2 or 3        PDU header, and CTEInfo when the CP bit is set, dewhitened
Length        PDU payload, dewhitened (Length from the PDU header)
0 or 1        a zero pad byte, present when IQ pairs follow and the
              bytes before them are odd in number (with CTEInfo, an even
              Length), so that the pairs start at an even offset. A packet
              with CP at 0 never has it. A packet truncated at its first
              pair can end with it.
2 per pair    IQ pairs: I then Q, 8-bit two's complement
============= ==============================================================

The received CRC is not stored. The CRC good flag says whether the CRC over
the PDU header, CTEInfo and payload, computed with the access address's CRC
initial value, equals the received CRC. A packet that an ADC reset cuts
short ends with CRC good at 0 and without the truncated flag.

A packet takes a new page when its current page has 24 data bytes and
another byte must be stored. When no page is free then, the current page
closes as the last page with the truncated flag, and the rest of the packet
is not stored. A packet starts only when more pages are free than there are
packets open. A packet that finds fewer is not stored at all, and the
dropped-packet status bit is set.

Tone extension
~~~~~~~~~~~~~~

When the PDU header's CP bit is set, the constant tone extension follows the
CRC for CTETime times 8 us. The chip skips the 4 us guard period, takes one
IQ pair per microsecond of the 8 us reference period, and then one pair in
each 1 us sample slot, which begins 2 us after the previous one. A 160 us
extension gives 8 + 74 = 82 pairs. The CTEType field is recorded in the PDU
bytes but does not change the slot timing.

Each pair is the channel's bin sample at the symbol centre (12 bits for each
of I and Q) divided by 4, rounded to nearest with halves rounded up, and
saturated to -128 and 127. A bin of 280, a lone channel at an ADC level of
8 LSB RMS, gives a pair of about 70. Bins above 509 saturate.

The lanes take bit 5 of the first header byte as CP only on the data
channels (RF channels other than 0, 12 and 39), where the header is a data
channel PDU header (Core Specification, Vol 6, Part B, section 2.4). On the
three advertising channels bit 5 is ChSel or RFU, so a PDU there has no
CTEInfo byte and no IQ pairs, and comes out whole with its 2 + Length bytes.
The tone extension of connectionless direction finding, announced by
CTEInfo in the extended header of AUX_SYNC_IND, is not captured, and such a
PDU comes out whole without pairs.

Packets in succession
~~~~~~~~~~~~~~~~~~~~~

A lane looks for the next packet on a channel as soon as the previous one
ends. Without a tone extension it returns to search in the visit that
decides the last CRC bit, and with one at the first symbol centre after the
tone, about 0.5 us after its end. It then needs the next packet's preamble,
on which it finds its timing and frequency offset again (demodulator lane
document, section Symbol timing), and all 32 bits of the address. A bin sample spans 2 us
of ADC samples (the 192-tap prototype at 96 Msps), so a packet whose
preamble begins 1 us or more after the end of the previous one, its tone
included, finds the lane searching and reaches it clear of the previous
packet. Both packets are then received. This gap is far below the Core
Specification's 150 us between packets.

The bench has received two packets 16 us apart on one channel, the first
with a 16 us tone extension, in its runs of the whole traffic case (the
reset_ring run and the runs with ``adc_clk`` 0.1% off, verification
document, section Runs), which passed in sign-off runs 12 and 13. No
shorter gap was simulated.

Register ring
-------------

The ring is a daisy chain of 40-bit shift registers clocked by ``ring_clk``.
While ``ring_cs_n`` is low, each rising edge of ``ring_clk`` shifts
``ring_sdi`` into bit 0 and ``ring_sdo`` shows bit 39, which changes after
the rising edge. The host shifts 40 bits per chip on the chain, most
significant bit first, and then raises ``ring_cs_n`` for at least 16
``ring_clk`` cycles. On the rising edge of ``ring_cs_n`` each chip takes the
frame in its shift register as a command.

Command frame (shifted in):

======= ==================================================================
bits    field
======= ==================================================================
39      1 for a write, 0 for a read
38:32   register address
31:0    write data
======= ==================================================================

Response frame (shifted out during the next frame):

======= ==================================================================
bits    field
======= ==================================================================
39      1 when the previous command has completed, 0 when busy
38:32   address of the previous command
31:0    value of the register after the previous command
======= ==================================================================

A command is completed within 12 ``ring_clk`` cycles of the rising
``ring_cs_n`` edge. Until then the response is busy. Bit 39 is 0, bits 38:32
hold the command's address and bits 31:0 are zero. A frame with fewer or
more than 40 edges per chip is taken as it lies in the register. An address
with no register reads as zero and ignores writes.

A busy response does not tell whether the command was performed, so a host
that sees one reads the register before it repeats a write:

- When the next frame starts before the command has completed, the command
  is still performed, but its response is lost and the frame shifts out
  busy.
- A command whose frame ends before the previous command has completed is
  not performed. The response that follows carries either the previous
  command's address, completed, or the dropped command's address, busy.
- While the core is in reset, every frame is answered busy and its command
  is not performed.
- The first frame after a ring reset shifts out zero, which is busy with
  address 0x00.

Registers
~~~~~~~~~

The core performs each command in one ``core_clk`` cycle, the access cycle.
A write takes effect at the end of the access cycle, and the response
carries the register's value in the cycle after it. A hardware event in the
access cycle is therefore seen in the response, and an event one cycle later
is not.

Access types:

====== =====================================================================
access meaning
====== =====================================================================
RO     read only, writes are ignored
RW     read and write
W1C    sticky bit that hardware sets and a write of 1 clears
W1S    a write of 1 requests an action, a write of 0 has no effect, and the
       bit reads 1 until hardware has finished the action
====== =====================================================================

The access-address table has ``AA_PER_LANE`` entries, which is 2 in this
chip, so it takes addresses 0x10 to 0x13. Every other address from 0x09 to
0x7F has no register.

======= ============ ===== ================ ====== ========== ==========================
address name         bits  field            access reset      side effects
======= ============ ===== ================ ====== ========== ==========================
0x00    ID           31:0  chip identifier  RO     0x424C5201
0x01    CONTROL      0     RX_ENABLE        RW     0          see below
\                    1     BIST_REQUEST     W1S    0          starts BIST, see below
\                    31:2  zero             RO     0
0x02    STATUS       6:0   status flags     W1C    0          see STATUS bits
\                    7     zero             RO     0
\                    10:8  BIST and frame   RO     0          see STATUS bits
                           state
\                    31:11 zero             RO     0
0x03    IRQ_MASK     7:0   STATUS bits that RW     0          ``irq`` follows one core
                           drive ``irq``                      cycle after a write
0x04    STRAPS       6:0   ``strap[6:0]``   RO     pins       taken as the core reset
                                                              ends, held until the next
0x05    BIST_FAIL    11:0  failing macros   RO     0          replaced at the end of
                                                              each BIST
0x06    CHANNEL_EN0  31:0  enable of        RW     0xFFFFFFFF writes ignored while
                           channels 0 to 31                   RX_ENABLE is 1
0x07    CHANNEL_EN1  7:0   enable of        RW     0x000000FF writes ignored while
                           channels 32 to                     RX_ENABLE is 1
                           39
0x08    PACKETS      15:0  packets closed   RO     0          counts up, wraps from
                                                              0xFFFF to 0
0x10+2n AA_ADDRESS n 31:0  access address   RW     0          writes ignored while
                                                              RX_ENABLE is 1
0x11+2n AA_CONFIG n  31    enable           RW     0          writes ignored while
                                                              RX_ENABLE is 1
\                    25:24 MAX_ERRORS,      RW     2          as bit 31, a write of 3
                           bit errors                         stores 2 (release 1.1)
                           accepted
\                    23:0  CRC initial      RW     0          as bit 31
                           value
======= ============ ===== ================ ====== ========== ==========================

Bits that are not listed read as zero and ignore writes. The table is shared
by all lanes and all channels, and ``n`` runs from 0 to ``AA_PER_LANE`` - 1.

MAX_ERRORS is the largest number of bit errors over the 32 access-address
bits with which entry ``n`` matches (specification, section Access-address
match). It holds 0, 1 or 2. A write of 3 is stored as 2 and reads back as 2,
so the field always shows the limit that the lanes apply. The field exists
from release 1.1 on, and its reset value of 2 gives release 1.0's behaviour.
Release 1.0 accepts two errors on every entry and reads bits 25:24 as zero.

Note that every write of AA_CONFIG sets the field. A host written for
release 1.0, which writes zero into bits 25:24, sets a limit of 0 on release
1.1 and then receives only packets whose address has no bit error. Such a
host must write 2 there, or read AA_CONFIG first and keep bits 25:24.

RX_ENABLE starts and stops reception. While it is 1, frames start as samples
arrive, and a channel takes part when its CHANNEL_EN bit is also 1. When it
is written 0, no frame starts after the cycle that follows the access cycle,
and every lane closes its open packets with the truncated flag on its next
visit. A write to the channel enables or the table is ignored while
RX_ENABLE is 1, and its response then shows the unchanged value. A host
changes them by writing RX_ENABLE to 0 first. The next command can already
write them, because a lane applies a match only while it receives.

A write of CONTROL sets RX_ENABLE from bit 0 whatever bit 1 holds, so a host
that requests BIST writes bit 0 as it wants reception to be after BIST.
CONTROL.BIST_REQUEST reads 1 from the write of 1 that sets it, whose own
response already shows it, until BIST has finished. RX_ENABLE keeps the
value written to it through BIST, but reception stays off until BIST has
finished. The steps of BIST are given in section Memory BIST.

STATUS bits:

==== ================= ======= ===============================================
bit  name              access  set when
==== ================= ======= ===============================================
0    FIFO_OVERFLOW     W1C     the ADC FIFO was full when a pair arrived
1    FIFO_UNDERFLOW    W1C     a frame started with fewer than 24 samples
2    QUEUE_OVERFLOW    W1C     a lane event was lost in the packet buffer
3    PACKET_DROPPED    W1C     a packet start found too few free pages
4    PACKET_TRUNCATED  W1C     a packet was closed with the truncated flag
5    BIST_DONE         W1C     BIST finished
6    BIST_FAIL         W1C     BIST finished with a failing macro
8    BIST_BUSY         RO      BIST is running
9    BIST_PENDING      RO      BIST was requested and waits for the units to
                               go idle
10   RX_ACTIVE         RO      a frame started within the last 64 core cycles
==== ================= ======= ===============================================

``irq`` is high while any of STATUS bits 7:0 is set with its IRQ_MASK bit.
It follows a change of either one core cycle later. IRQ_MASK bit 7 has no
STATUS bit to select.

BIST_FAIL bit order: 0 DL0, 1 DL1, 2 PP0, 3 PP1, 4 L0A, 5 L0B, 6 L1A, 7 L1B,
8 L2A, 9 L2B, 10 PB0, 11 PB1.

PACKETS counts every packet whose last page was closed, truncated ones
included. Packets that were dropped at their start are not counted. A core
reset clears it and BIST does not.

Accesses that meet the hardware
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where a ring access and the hardware act on one register in the same or
neighbouring cycles, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a W1C write in the cycle in which hardware sets the bit
     - The bit stays set, and the write's response shows it set. The event is
       never lost.
   * - hardware sets a W1C bit in the cycle after the write
     - The write's response shows the bit clear, and the next read shows it
       set.
   * - a read of PACKETS while it counts
     - The response counts every packet closed up to and including the access
       cycle. The value is held as one word while it crosses to ``ring_clk``,
       so a read never shows a partly updated count.
   * - a write of the channel enables or the table during BIST
     - Ignored while RX_ENABLE is 1, as at any time. With RX_ENABLE at 0 the
       write is taken.
   * - a write of AA_CONFIG during reception (RX_ENABLE at 1)
     - Ignored, MAX_ERRORS included. The response shows the unchanged value,
       and the lanes go on matching with the limits held before the write.
   * - a write of AA_CONFIG in the command after RX_ENABLE is written 0
     - Taken. The new limit applies to the matches of the next reception,
       because a lane applies a match only while it receives.
   * - BIST requested during reception
     - The write's response shows CONTROL with BIST_REQUEST 1. STATUS shows
       BIST_PENDING 1 and BIST_BUSY 0 while the lanes close their packets,
       which sets PACKET_TRUNCATED and counts them in PACKETS, and while the
       queued pages leave. While ``out_hold`` holds queued pages, the wait
       lasts as long. RX_ACTIVE falls 64 cycles after the last frame.
       BIST_PENDING falls in the cycle in which BIST_BUSY rises.
   * - end of BIST
     - BIST_DONE (and BIST_FAIL for a failing macro) is set in the cycle in
       which BIST_BUSY and BIST_REQUEST fall, so no read shows BIST_DONE with
       BIST_BUSY or BIST_PENDING. The BIST_FAIL register takes its new map a
       few cycles before BIST_DONE, so it is read after BIST_DONE.
   * - a write of 1 to BIST_REQUEST while it reads 1
     - It joins the BIST in progress. No second BIST follows, and the one
       BIST_DONE answers both requests. A write of 0 does not cancel a BIST.
   * - a write of 1 to BIST_REQUEST in the last cycle of BIST
     - It starts nothing. Its response shows BIST_REQUEST 0, and STATUS shows
       BIST_DONE.
   * - a write of RX_ENABLE during BIST
     - The register takes the value at once, and reception follows it when
       BIST has finished.
   * - a write during a core reset
     - The response is busy and the command is not performed. A command
       performed just before the reset is cleared with every other register,
       and its response may be busy.
   * - a write during a ring reset
     - The core's registers keep their values. A command that had reached the
       core may still be performed, but its response is lost. A command that
       had not is dropped.
   * - a change of the strap pins after reset
     - STRAPS keeps the value taken at the end of the core reset.

Memory BIST
~~~~~~~~~~~

Writing 1 to CONTROL.BIST_REQUEST starts BIST through these steps:

1. BIST_PENDING is set. RX_ENABLE is forced low inside the chip (the
   register keeps its value), so no frame starts and every lane closes its
   open packets with ABORT as the last frame's bins pass. Their last pages
   carry the truncated flag. Packets that an ADC reset has cut close with
   CRC good at 0 instead, as section Resets gives, without waiting for
   reception.
2. BIST waits until the lanes and the packet buffer are idle, every queued
   page has left and no frame has started for 512 core cycles. While
   ``out_hold`` is high, queued pages stay and BIST waits.
3. BIST runs March C- on all 12 macros at once, with two data backgrounds
   (all zero and 0x5555...), through their BIST ports. BIST_BUSY is high.
4. BIST sets BIST_DONE, BIST_FAIL and the BIST_FAIL map, clears the lane
   contexts, the free list and the sequence numbers as after reset, empties
   the ADC FIFO, and clears BIST_REQUEST. Reception resumes with RX_ENABLE
   from a fresh frame.

BIST itself takes 5,136 core cycles, from the rise of the BIST enable to
BIST_DONE. The wait of step 2 depends on the traffic and on ``out_hold``.
Every packet is closed within a few hundred cycles of the request, whether
or not an ADC reset is in progress, so only queued pages can make the wait
longer. The port sends a page in 64 core cycles, so with ``out_hold`` low
the wait ends within about 8,500 core cycles even with all 128 pages
queued. It lasts as long as ``out_hold`` keeps pages queued.

Straps
------

``strap[6:0]`` are sampled on the cycle in which the core reset ends and
then held. They are reported in the STRAPS register and change nothing else
inside the chip. A board uses them to tell chips on one ring apart.

Resets
------

Each reset pad is asserted asynchronously and released through a
synchroniser in its own domain. All clocks must run while a reset is
asserted. The minimum length of each reset is 1 us. With ``ring_clk`` below
3 MHz, ``core_rst_n`` and ``ring_rst_n`` must also last 3 ``ring_clk``
cycles, which covers what each of them needs in the ring domain
(integration notes, section Resets).

============ ===============================================================
reset        effect
============ ===============================================================
core_rst_n   Clears every core_clk control register, the register file,
             the lane contexts (by marking every slot idle), the free list
             and the page queue. It also clears both sides of the ADC FIFO and both
             sides of the ring handshake. The ring answers busy until the
             core is out of reset. The output stream stops at once and
             ``out_valid`` is low. The straps are sampled again as the reset
             ends.
adc_rst_n    Empties both sides of the ADC FIFO (the capture registers keep
             their data, which is written only behind a new write pointer).
             The core sees no frame start while it is asserted and starts
             frames from an empty FIFO after it ends. Packets that were
             being received end with CRC good at 0 within about 250 core
             cycles of the fall of ``adc_rst_n``, whether reception stays
             on or not, and packets whose access address overlaps the reset
             are lost.
ring_rst_n   Clears the ring shift register and both sides of the ring
             handshake. The core's registers keep their values. A command
             that had already reached the core may still be applied, but its
             response is lost. A ring frame may start on the third rising
             ``ring_clk`` edge after ``ring_rst_n`` rises.
============ ===============================================================

A reset of one domain reaches logic of another domain only through a
synchroniser, on assertion as well as on release. The other domain first
blocks its side (no frame start, no register write) and then clears it
synchronously. So no port accepts a transfer while the logic behind it is in
reset, and a running domain never sees a false request or a jump of a Gray
pointer.
