Integration notes
=================

dunmurry-blerx is one die in a ring of 64 pads. On a board it takes the
sample bus of an ADC on its west edge, streams the received packets to a
host on its east edge, and is configured through a serial register ring on
its south edge. The core runs from 1.2 V and the pads from 3.3 V. These
notes cover what a board and its host software need beyond the interface
document (dunmurry-blerx interface), which holds the pad order, the pinout
with its coordinates, the register map and the page format.

Figures measured on the layout name their run, as the run table (Runs)
lists it. They come from release 1.0: routing run 8 with its ECO, judged by
sign-off run 10 (the release notes name the commit). Nothing is open at
sign-off; the last section says what the checks leave out.

Board pins
----------

Every signal pad switches between IOVSS and IOVDD, so the ADC, the host and
any other chip on the ring must work at 3.3 V levels. Inputs are
``sg13g2_IOPadIn`` cells and outputs ``sg13g2_IOPadOut16mA``.

================= ==================================== ====== ==============================================
group             pins                                 edge   board connection
================= ==================================== ====== ==============================================
ADC               ``adc_clk``, ``adc_data[11:0]``      west   the ADC's forwarded clock and DDR data, I in
                                                              [5:0] and Q in [11:6]
core              ``core_clk``, ``core_rst_n``         north  144 MHz clock from the ADC's reference, and
                                                              the reset controller
ADC reset         ``adc_rst_n``                        south  reset controller
output stream     ``out_clk``, ``out_data[7:0]``,      east   host receiver
                  ``out_valid``, ``out_sop``
hold              ``out_hold``                         east   host, high to stop new pages
interrupt         ``irq``                              east   host, active-high level
register ring     ``ring_clk``, ``ring_cs_n``,         south  host, or the next chip on a chain
                  ``ring_sdi``, ``ring_sdo``,
                  ``ring_rst_n``
time base         ``sync_in``                          north  one pulse shared by every chip whose stamps
                                                              must agree
straps            ``strap[3:0]``, ``strap[6:4]``       north, tied to IOVDD or IOVSS
                                                       south
test              ``test_mode``, ``scan_en``           north  tied to IOVSS, driven only by a tester
================= ==================================== ====== ==============================================

A rising edge of ``sync_in``, held for at least 3 core cycles each way,
zeroes the time stamp counter. Chips that share the pulse and a clock
reference therefore stamp within one core cycle of each other, the
uncertainty of the synchroniser (interface document, section Time stamps).
While ``out_hold`` is high no new page starts, but a page already started is
sent whole and one may still start up to 4 ``out_clk`` cycles after the
rise, so the host must keep room for one more page. The straps are sampled
as the core reset ends and only show in the STRAPS register, where a host
tells the chips on one ring apart. With ``test_mode`` high, ``adc_data[7:0]``
and ``out_data[7:0]`` carry the scan chains (interface document, section
Tester pins).

Supplies
--------

===== ======= ============ ===== ====================== ========================= ======================
net   nominal timed at     pads  cell                   placement                 feeds
===== ======= ============ ===== ====================== ========================= ======================
VDD   1.2 V   1.08, 1.32 V 6     ``sg13g2_IOPadVdd``    two north, two south, one core grid and the 12
                                                        west, one east            SRAMs
VSS   0 V                  6     ``sg13g2_IOPadVss``    paired with each VDD pad  core grid and the 12
                                                                                  SRAMs
IOVDD 3.3 V   3.0, 3.6 V   4     ``sg13g2_IOPadIOVdd``  first pad of each edge    pad ring
IOVSS 0 V                  4     ``sg13g2_IOPadIOVss``  last pad of each edge     pad ring
===== ======= ============ ===== ====================== ========================= ======================

Timing is checked at 1.08 V and 125 C (slow) and at 1.32 V and -40 C
(fast), with the pads at 3.0 V and 3.6 V in those corners, so both supplies
must stay inside these ranges at the pads. The VDD and VSS pads join a core
ring on TopMetal1 and TopMetal2, and the IOVDD and IOVSS pads feed only the
pad ring (floorplan document, section Power grid).

Bond every VDD and VSS pad. The drop analysis feeds each net at all six of
its pads. Fed at one pad a net, the first routed chip dropped 3.20% on VDD
and 2.59% on VSS against the specification's 1.6% at peak power (power
run 1). The documents set no order between the core and I/O supplies at
power-up, so all three resets are held low until both supplies and all
clocks are stable.

The die is 2700 x 2770 um with 70 x 70 um bond pads. Their positions are in
the interface document, section Pinout.

Clocks
------

============ ===== ======== ========= ============================= ==================================
clock        pad   rate     period    source                        relation
============ ===== ======== ========= ============================= ==================================
``core_clk`` north 144 MHz  6.944 ns  board, from the ADC's         three times ``adc_clk``, 1.5 times
                                      reference                     the sample rate
``adc_clk``  west  48 MHz   20.833 ns ADC, forwarded with the data  one sample on each edge, 96 Msps
``ring_clk`` south 10 MHz   100 ns    host, free running            asynchronous to the others, its
                                                                    range in the interface document
                                                                    (section Pads)
``out_clk``  east  72 MHz   13.889 ns output, ``core_clk`` / 2      toggles on falling ``core_clk``
                                                                    edges
============ ===== ======== ========= ============================= ==================================

Inside the chip the three input clocks are asynchronous, and every crossing
passes a synchroniser. The ADC cannot be held, so the FIFO between
``adc_clk`` and ``core_clk`` follows a frequency offset only by starting
frames after 34 or 38 core cycles instead of 36. Derive ``core_clk`` and the
ADC's clock from one reference. Every packet is received while ``adc_clk``
lies within 0.1% of one third of ``core_clk``, the range that the bench
verified. Its runs at 0.1% fast and 0.1% slow received every packet of the
traffic case whole, with the FIFO status clear, in sign-off runs 12 and 13
(Verification, section Runs). The frame rule alone would follow
``adc_clk`` up to about 5.3% slow and 5.9% fast, where 24 samples take 38 or
34 core cycles, but no run lies between 0.1% and 10%, so we give no wider
range. At about 10% off the chip sets FIFO_OVERFLOW or FIFO_UNDERFLOW in
STATUS.

The constraints give each clock 0.2 ns of setup and 0.05 ns of hold
uncertainty, which is all that is left for the jitter of the board's
clocks. They take ``adc_clk`` with a 50% duty cycle, because the data is
sampled on both edges. ``out_clk`` runs whenever the core is out of reset
and stays low during a core reset. In the test modes ``core_clk`` runs at
25 MHz (40 ns), ``out_clk`` at half that, and ``adc_clk`` and ``ring_clk``
are unused.

Resets
------

Each domain has its own reset pad. Assertion is asynchronous and release
passes a two-flop synchroniser in the domain. The core reset then passes one
more flop for each unit, placed with the unit, so the units leave reset one
core cycle after the synchroniser. Another domain sees a reset only through
a two-stage synchroniser of its level, first blocks its side of the crossing
and then clears it. The table follows the RTL from the pad edge.

============== ============================ ============================ =========================== ========
reset          clears                       released                     other domains               needs
============== ============================ ============================ =========================== ========
``core_rst_n`` every ``core_clk`` register, units run from the 3rd       ADC side cleared on the 3rd 300 ns
               the register file, the lane  rising ``core_clk`` edge     ``adc_clk`` edge, ring side
               contexts, the free list and  after the pad rises          on the 3rd ``ring_clk``
               the page queue, both sides                                edge after assertion
               of the FIFO and of the ring
               handshake
``adc_rst_n``  the FIFO write pointer and   first FIFO write on the 5th  core blocks frames after 2  63 ns
               overflow toggle, on the 3rd  rising ``adc_clk`` edge      core cycles and clears its
               ``adc_clk`` edge             after the pad rises          side on the 3rd
``ring_rst_n`` the ring shift register and  a frame may start on the 3rd core blocks requests after  200 ns
               the ring side of the         rising ``ring_clk`` edge     2 core cycles and clears
               handshake at once            after the pad rises          its side on the 3rd
============== ============================ ============================ =========================== ========

The last column is the length that each reset needs at the nominal clock
rates. A core reset must last until the ring has seen it, 3 ``ring_clk``
cycles. The ADC reset needs 2 ``adc_clk`` cycles with 3 core cycles for the
core to block first, and the ring reset 2 ``ring_clk`` cycles with the same
3 core cycles (Capture, crossings, ring, BIST and pads, section Resets). The
minimum length of each reset in the interface document (section Resets)
covers all three at any ``ring_clk`` rate, and every clock must run while a
reset is asserted. No port accepts a transfer while
the logic behind it is in reset: ``out_valid`` is low, the ring answers
busy, and the FIFO takes no samples.

Each reset may be released alone and in any order, because a crossing is
reset as a whole by either side. At power-up:

#. Hold ``core_rst_n``, ``adc_rst_n`` and ``ring_rst_n`` low with both
   supplies up and ``core_clk``, ``adc_clk`` and ``ring_clk`` running, for
   at least the minimum length of the interface document, section Resets.
#. Release the three resets. The straps are taken as the core reset ends.
#. Start ring frames from the 3rd rising ``ring_clk`` edge after
   ``ring_rst_n`` rose, and read ID until the response shows it completed.
   The ring answers busy until it sees the core out of reset, within 2 core
   cycles and 3 ``ring_clk`` cycles after ``core_rst_n`` rose.
#. Write the channel enables and the access-address table, then set
   CONTROL.RX_ENABLE. The table and the enables ignore writes while
   RX_ENABLE is 1. From release 1.1 on, each write of AA_CONFIG also sets
   the entry's limit of address errors in bits 25:24, so write 2 there for
   the two errors of release 1.0.

Register ring
-------------

The ring is a daisy chain of 40-bit shift registers on ``ring_clk``, one for
each chip. The frames, the busy rules and the register map are in the
interface document, sections Register ring and Registers. One access from
the host runs as follows:

#. Pull ``ring_cs_n`` low and shift 40 bits a chip into ``ring_sdi``, most
   significant bit first. The responses to the previous frame leave on
   ``ring_sdo`` meanwhile.
#. Raise ``ring_cs_n`` for at least 16 ``ring_clk`` cycles. Each chip takes
   the frame in its shift register as its command when ``ring_cs_n`` rises
   and completes it within 12 ``ring_clk`` cycles. The unit bench measured
   4.
#. Shift the next frame. Bit 39 of each response is 1 when its command
   completed, and bits 31:0 hold the register's value after the command.

With one chip at 10 MHz an access takes 56 ``ring_clk`` cycles, 5.6 us. On a
chain the first 40 bits shifted in end in the chip farthest from the host's
``ring_sdi``, and that chip's response leaves first in the next frame. A
busy response does not say whether a write was performed, so the host reads
the register before it repeats the write.

The pin budgets do not close a direct link from one chip's ``ring_sdo`` to
the next chip's ``ring_sdi``. ``ring_sdo`` is timed to be valid 45 ns before
the next rising edge, up to 55 ns after the edge that launches it, while
``ring_sdi`` is timed for data that arrives up to 45 ns after the edge. The
run records give no delay of ``ring_sdo`` itself, so a chain needs that
figure from a timing report of the final layout.

Memory BIST
-----------

BIST runs March C- on all twelve SRAMs at once on ``core_clk``, with two
data backgrounds (interface document, section Memory BIST). The host runs it
as follows:

#. Keep ``out_hold`` low. BIST waits for every queued page to leave.
#. Write CONTROL with BIST_REQUEST at 1 and RX_ENABLE as it should be after
   BIST. Open packets close with the truncated flag, and STATUS shows
   BIST_PENDING until the lanes, the buffer and the output are idle and no
   frame has started for 512 core cycles.
#. Wait for BIST_DONE in STATUS, or for ``irq`` with IRQ_MASK bit 5 set.
#. Read the BIST_FAIL register, whose bits name the failing SRAMs.
   STATUS.BIST_FAIL is set with BIST_DONE when any SRAM failed. Clear both
   status bits with a write of 1.

The test takes 5,136 core cycles (35.7 us) from the BIST enable to BIST_DONE,
as the unit bench measured it (Capture, crossings, ring, BIST and pads,
section Memory BIST). After it, the lane contexts, the free list and the
page sequence numbers start again as after a core reset, the ADC FIFO is
emptied, and reception resumes with a fresh frame. The registers, PACKETS
included, and the time stamp counter keep their values.

Port timing
-----------

Each budget is taken at the pad against the edge of the clock pad, with
every input driven as by ``sg13g2_buf_4`` and every output loaded with
10 pF. An input delay is the window after the edge in which the board may
change the pin. An output delay of ``max`` means the pin is valid that long
before the sampling edge, and a ``min`` of 0 means it holds until that edge.

============== ============================== =============== ====== =========== ===========
interface      pins                           clock edge      delay  min, max    modes
============== ============================== =============== ====== =========== ===========
ADC bus        ``adc_data[11:0]``             both of         input  0, 4.2 ns   func, bist
                                              ``adc_clk``
output stream  ``out_data``, ``out_valid``,   rising          output 0, 6.5 ns   func, bist
               ``out_sop``                    ``out_clk``
ring in        ``ring_sdi``, ``ring_cs_n``    rising          input  0, 45 ns    func, bist
                                              ``ring_clk``
ring out       ``ring_sdo``                   rising          output 0, 45 ns    func, bist
                                              ``ring_clk``
tester in      ``adc_data``, ``ring_sdi``,    rising          input  0, 16 ns    shift,
               ``ring_cs_n``                  ``core_clk``                       capture
tester out     ``out_data``, ``out_valid``,   rising          output 0, 16 ns    shift,
               ``out_sop``, ``ring_sdo``      ``core_clk``                       capture
============== ============================== =============== ====== =========== ===========

The resets, ``out_hold``, ``sync_in`` and the straps are asynchronous, and
``irq`` is a level. Each of them is bounded to one core period (6.944 ns)
inside the chip and has no budget at the pin.

The output pads drive the 10 pF board load although their Liberty limits
are 2.1 to 6.5 pF, which still lies within their delay tables. Stream data
and ``out_clk`` leave through pads of the same kind, launched on opposite
``core_clk`` edges, so the rising ``out_clk`` edge at the pins falls in the
middle of the data.

In sign-off run 10 no port missed its budget in any mode at any corner.
The stream outputs into 10 pF had, at the slow corner in func and bist,
+1.326 ns of setup (``irq``) and +1.901 ns of hold (``out_valid``) at the
pins; at the fast corner hold was +2.497 ns (``ring_sdo``). In shift and
capture the tester outputs had +1.326 ns of setup and +2.633 ns of hold at
worst, and the tester inputs met setup (+1.399 ns at slow) and hold.

Power
-----

The power is that of the routed chip on the bench's sustained workload (all
40 channels receiving with full tone extensions, the output streaming) at
the typical corner. The drop and current-density limits apply at 1.25 times
that power.

=========================================== ====================== ==================
figure                                      value                  run
=========================================== ====================== ==================
power, workload (typical corner)            211.7 mW, 100% of      sign-off run 10
                                            292,302 pins annotated
clock network (tree buffers, loads, gates)  67.4 mW (31.8%)        sign-off run 10,
flip-flops and latches                      60.7 mW (28.7%)        grouped by
SRAMs                                       47.5 mW (22.4%)        ``make power``
other logic                                 22.0 mW (10.4%)
pad cells                                   14.1 mW (6.7%)
static drop at peak, every supply pad       VDD 0.623% (7.47 mV),  sign-off run 10
feeding                                     VSS 0.608% (7.30 mV),
                                            limit 1.6%
static drop at 1.25 times peak              VDD 9.32 mV, VSS       ``make power`` in
                                            8.81 mV, limit 24 mV   sign-off run 10's
                                                                   ``make signoff``
current density at 1.25 times peak          every strap, rail,     same
                                            via, cut and pad
                                            connection within 70%
                                            of its LEF limit; the
                                            worst a VDD Metal1
                                            rail at 72.4% of that
                                            bar
=========================================== ====================== ==================

The drop analysis leaves out the pad cells' own current, and the rest of
the power is drawn from VDD, about 165 mA at 1.2 V. The plan estimated
150 mW. The clock network is every cell that the tree builder placed, with
the clock gates, and hold delay cells count as other logic.

Open items
----------

Sign-off run 10 ended in SIGNOFF PASS in func, bist, shift and capture at
every corner, and nothing is listed as open. What the checks leave out, as
that run's notes say:

- the bond pads, I/O cells, corner and filler pads and the SRAMs are black
  boxes to DRC and LVS, and 801 markers where a bond pad meets its I/O cell
  lie inside them;
- the output pads' pins into the board are held to their delay tables'
  range, not to their Liberty load limits, and their slew is not judged;
- the RTL comparison and equivalence hold ``scan_en`` and ``test_mode`` low;
- the resets, ``out_hold``, ``irq`` and the straps are bounded inside the
  chip by set_max_delay alone, with no budget at the pin;
- the drop analysis is static, with ideal supplies at the pads, and leaves
  out the pads' own current; power has no glitch share.
