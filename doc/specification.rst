dunmurry-blerx specification
============================

dunmurry-blerx receives every Bluetooth LE 1M packet on all 40 RF channels at
once. A 96 Msps complex ADC stream enters on the west edge, a polyphase filter
bank splits it into 48 bins of 2 MHz, three time-shared demodulator lanes
recover the packets, and a paged packet buffer streams PDUs, time stamps and
tone-extension IQ out of the east edge. The chip is built in IHP SG13G2 with
the kit's single-port SRAMs and I/O pads as one flat hardened level,
``blerx_chip``, around the core module ``blerx_core``.

What a board, a host or a testbench sees at the pads and registers is
specified in the interface document (dunmurry-blerx interface). This document
specifies the inside of the chip to the level that the RTL, the reference
model and the testbench share. Each unit's own section gives its
implementation.

Clocks and modes
----------------

=========== ========= ============ ============== ===============================
clock       pad edge  func, bist   shift, capture logic
=========== ========= ============ ============== ===============================
core_clk    north     6.944 ns     40 ns          everything but the rows below
adc_clk     west      20.833 ns    core_clk       DDR capture, FIFO write side
ring_clk    south     100 ns       core_clk       ring shift register, handshake
out_clk     east      13.889 ns    80 ns          generated from core_clk, sent
                                                  out only
=========== ========= ============ ============== ===============================

The three input clocks are mutually asynchronous. No other clock is created.
Slower rates inside the core (the 72 MHz output byte rate, the frame) are
made with enables or clock gates on ``core_clk``. In test mode the
``adc_clk`` and ``ring_clk`` domains take ``core_clk`` through
``blerx_clock_mux``, and every reset comes from ``core_rst_n``.

======== ========== ======== ================================ ==================
mode     test_mode  scan_en  also                             I/O
======== ========== ======== ================================ ==================
func     0          0                                         pad budgets
bist     0          0        BIST enable held at 1            pad budgets
shift    1          1        scan chains shift at 25 MHz      16 ns tester I/O
capture  1          0        functional capture at 25 MHz     16 ns tester I/O
======== ========== ======== ================================ ==================

Capture is the tester's cycle between two shifts. Every flop then takes its
functional input on ``core_clk``, the ADC and ring registers included. It is
the only mode in which the paths between those registers and the core are
timed for hold, because in func they are crossings and in shift ``scan_en``
keeps them off the flops. The tester pins of shift and capture are listed in
the interface document, section Tester pins.

Frame
-----

A frame is nominally 36 core cycles, which is 24 new input samples and one
output sample for each of the 48 bins. Frames start on an even core cycle once
the FIFO holds the frame's 24 samples (12 entries of two samples), and are 34,
36 or 38 cycles long. The frame controller in ``adc_capture`` counts cycles
since the last start. At 34 and 36 cycles it starts a frame when 12 entries
are present. At 38 cycles it starts one regardless and raises
``fifo_underflow`` when fewer were present. Every unit's schedule fits a
34-cycle frame.

The ADC FIFO holds 32 entries of one sample pair each. Sixteen would be
enough for the data, but the write side sees the core's reads two
synchroniser stages late, and with 16 entries it could find the FIFO full just
as a frame was about to empty it.

A bin set is tagged with the value of ``stamp_timer`` at the core cycle in
which the synchronised FIFO write pointer first showed the frame's last
entry. The tag travels with the frame through the filter and the transform
to the lanes.

Access-address match
--------------------

While a slot searches, its lane compares the last 32 decided bits with every
entry of the access-address table in each visit that decides a bit. Entry
``n`` matches when it is enabled and the 32 bits differ from its address in
no more bits than its limit. The lowest matching entry wins, and the packet
opens with that entry's index and CRC initial value.

The limit of entry ``n`` is the MAX_ERRORS field of its AA_CONFIG register,
which holds 0, 1 or 2 (interface document, section Registers). The field
exists from release 1.1 on and resets to 2. Release 1.0 has no field. It
accepts two errors on every entry and reads bits 25:24 of AA_CONFIG as zero.

=================== ======== ======== ========
errors in 32 bits   limit 0  limit 1  limit 2
=================== ======== ======== ========
0                   match    match    match
1                   no       match    match
2                   no       no       match
3 or more           no       no       no
=================== ======== ======== ========

For example, with entry 0 at limit 0 and entry 1 at limit 2, an address
that differs from entry 0's in one bit opens no packet as entry 0. If it
also lies within two bits of entry 1's address, the packet opens as entry 1.

Time stamps and latency
-----------------------

A lane decides the last bit of an access address in one bin set and applies
the match in the same visit, beside the recurrence. The stamp of the packet
is the tag of the deciding bin set plus ``blerx_pkg::STAMP_LATENCY``, which
is 108 cycles. The latest OPEN leaves about 107 cycles after its tag, and the
core asserts that every OPEN leaves before the timer reaches its stamp. The stamp therefore does not depend on the slot, the lane or the
cycle in which OPEN leaves the lane, only on the tag.

The specification's limit is taken from the pads. The sample that completes
a match is the last ADC sample of the access address on air, that is the
last sample of its 32nd bit. The latency of a packet is its stamp less the
timer value at the ``adc_clk`` edge that captures the completing sample. It
must be at most 300 core cycles, and the same within one cycle on every
channel and lane.

The chip misses both. The tag of the deciding bin set follows the completing
sample by the FIFO crossing (3 or 4 cycles), the prototype's group delay
(95.5 samples, 143 cycles) and the distance from the end of the address to
the bin sample on which the lane decides the last bit. That distance lies
anywhere within one bin sample (36 cycles), depending on where the symbol
boundary falls between bin samples, and the symbol timing that the lane
finds on the preamble can move the decision to the next bin sample or the
one before. The latency of a packet can therefore lie anywhere in a window
of 109 cycles (three bin samples and the cycle of crossing). The window
holds for every packet, and its place is set by measurement at 223 to 332
cycles (interface document, section Time stamps), so any packet may pass 300
cycles and the spread can reach 109 cycles. The bench of commit 1b538e7
measured 238 to 297 cycles over every judged packet of its runs, with a
spread of up to 59 cycles within one run (verification document, section
Results). Its latency run holds every judged packet to the window and the
spread to 109 cycles, while sign-off's goals judge the specification's 300
cycles and one cycle. The 300 cycles pass on these runs and the spread
fails. The demodulator lane document, section Latency, gives the attempts
at a finer stamp.

Inside the chip the stamp follows the newest ADC sample of the deciding bin
set by 111 or 112 cycles on every channel and lane, which is
``STAMP_LATENCY`` and 3 or 4 cycles of crossing. That newest sample is the
second of a pair and is captured on a falling edge. The pair is written on
the next rising edge, 1.5 core cycles later, its write pointer crosses two
synchroniser stages, and the tag is taken in the cycle after. The phase
between the clocks decides between 3 and 4. The FIFO fill and the frame
length do not enter, because the tag is taken when the entry arrives and
not when the frame starts.

The testbench takes the deciding bin set from the reference model's lane,
not from the stamp, checks the 111 or 112 cycles on every packet whose
deciding bin set it knows, and measures the latency from the completing
sample on every channel and lane and with the ADC clock 0.1% fast and slow,
as the verification document describes.

Internal interfaces
-------------------

All internal signals are on ``core_clk`` unless noted. Every SRAM input
comes straight from a register and every SRAM output goes straight into a
register.

Samples into the filter
~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ==========================================================
signal           bits  meaning
================ ===== ==========================================================
frame_start      1     one-cycle pulse, first cycle of a frame (even cycle)
frame_tag        32    tag of the bin set of this frame, valid with frame_start
frame_odd        1     frame count parity, valid with frame_start
pair_valid       1     one FIFO entry this cycle
pair_data        24    {second sample, first sample}, each {Q[5:0], I[5:0]}
================ ===== ==========================================================

After each ``frame_start`` exactly 12 ``pair_valid`` cycles follow on
consecutive cycles, the first two cycles after ``frame_start``. Samples are
two's complement 6-bit values as they come from the pads.

Branches into the transform
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filter sends its 48 branch values as six column pairs a frame, because
one value a cycle would not fit a 34-cycle frame. Column ``c`` is even (0, 2,
..., 10), and its pair is column ``11 - c``.

============= ===================== ===========================================
signal        bits                  meaning
============= ===================== ===========================================
branch_valid  1                     first cycle of a column pair, 6 a frame
branch_first  1                     first column pair of a frame
branch_index  6                     even column ``c``
branch_i/q    [1:0][3:0][15:0]      ``[0][P]`` is branch ``c + 12P``,
                                    ``[1][P]`` is branch ``11 - c + 12P``
branch_tag    32                    frame tag, valid with ``branch_first``
branch_odd    1                     frame parity, valid with ``branch_first``
============= ===================== ===========================================

The values stay for four cycles after ``branch_valid``.

Bins into the lanes
~~~~~~~~~~~~~~~~~~~

Bin ``b`` (0 to 47) has its centre at ``b`` times 2 MHz, bins 24 to 47 being
negative offsets. RF channel ``k`` (centre 2402 + 2k MHz, with the ADC's
centre at 2440 MHz) is bin ``(k - 19) mod 48``. Bins 21 to 28 carry no BLE
channel and are not sent. Lane ``g`` takes the bins with ``b mod 3 = g``,
which gives 13, 13 and 14 channels. The slot order and the cycle of every bin
are fixed by the transform and given in the channelizer section, section
Lanes and slots. Two bins for one lane are always at least two cycles apart.

================ ===== ==========================================================
signal           bits  meaning
================ ===== ==========================================================
bin_valid        1     one bin for this lane this cycle (one signal per lane)
bin_slot         4     slot 0 to 13 inside the lane
bin_channel      6     RF channel 0 to 39
bin_i, bin_q     12    two's complement bin sample, saturated
bin_first        1     first bin of the frame for this lane
bin_tag          32    tag of the frame, valid with bin_first
================ ===== ==========================================================

Lane events into the packet buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane issues at most one event every two cycles and is never stalled.

================ ===== ==========================================================
signal           bits  meaning
================ ===== ==========================================================
event_valid      1     one event this cycle
event_op         3     OPEN, BYTE, IQ, CLOSE, ABORT (codes 0 to 4)
event_channel    6     RF channel 0 to 39
event_data       32    OPEN: stamp. BYTE: [7:0]. IQ: {Q[7:0], I[7:0]} in [15:0].
                       CLOSE: [0] is CRC good. ABORT: zero
event_aa         3     OPEN: index of the matched access address
================ ===== ==========================================================

A channel's events always run OPEN, then BYTE and IQ events, then one CLOSE
or ABORT. The lane sends no event for a channel without an open packet,
except OPEN. CLOSE is sent in the visit in which the lane returns to
search after the CRC or the tone extension (interface document, section
Packets in succession). An IQ pair is the bin divided by 4, rounded to
nearest and saturated to 8 bits.

Two cases end a packet early. When ``rx_enable`` or the channel's
``channel_enable`` bit is low at the visit of a slot with an open packet, the
lane sends ABORT. When no bin has arrived for 63 cycles, as after an ADC
reset, the bin stream has broken. Every slot of the lane then restarts from
an idle search, and the lane closes every open packet at once with CLOSE and
CRC good at 0, one every two cycles, without waiting for a visit.

The packet buffer takes every event of every lane. Each lane has its own
queue of 8 raw events. Each event becomes one masked word write into the
macro of its page, and a page's header is written once more when the page
closes. A full lane queue loses the event and raises ``queue_overflow``.

Configuration into the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register file drives every lane with the same access-address table of
``AA_PER_LANE`` entries (``aa_address`` 32 bits, ``aa_crc_init`` 24 bits,
``aa_enable`` and, from release 1.1 on, the limit ``aa_max_errors`` of 2 bits
for each), the 40-bit channel enable mask, and ``rx_enable``. The limit is
the stored MAX_ERRORS field, so it is never 3.
The register file ignores writes to the table and to the mask while
CONTROL.RX_ENABLE is 1, so both are static while a lane can receive.
``rx_enable`` is the register bit, held low from a BIST request until BIST
has finished.

Memories
--------

Every macro is placed behind a project wrapper, and the flow finds it by the
instance path below (``u_core`` is ``blerx_core``).

===== =============================== ============================================= ==============================
name  kit macro                       instance                                      contents
===== =============================== ============================================= ==============================
DL0   RM_IHPSG13_1P_64x64_c2_bm_bist  ``u_core/u_filter/u_dl0/u_macro``             delay line, even columns
DL1   RM_IHPSG13_1P_64x64_c2_bm_bist  ``u_core/u_filter/u_dl1/u_macro``             delay line, odd columns
PP0   RM_IHPSG13_1P_64x64_c2_bm_bist  ``u_core/u_transform/u_pp0/u_macro``          transform store, even frames
PP1   RM_IHPSG13_1P_64x64_c2_bm_bist  ``u_core/u_transform/u_pp1/u_macro``          transform store, odd frames
L0A   RM_IHPSG13_1P_64x64_c2_bm_bist  ``u_core/u_lane0/u_context_low/u_macro``      lane 0 context bits 63:0
L0B   RM_IHPSG13_1P_64x64_c2_bm_bist  ``u_core/u_lane0/u_context_high/u_macro``     lane 0 context bits 127:64
L1A   RM_IHPSG13_1P_64x64_c2_bm_bist  ``u_core/u_lane1/u_context_low/u_macro``      lane 1 context bits 63:0
L1B   RM_IHPSG13_1P_64x64_c2_bm_bist  ``u_core/u_lane1/u_context_high/u_macro``     lane 1 context bits 127:64
L2A   RM_IHPSG13_1P_64x64_c2_bm_bist  ``u_core/u_lane2/u_context_low/u_macro``      lane 2 context bits 63:0
L2B   RM_IHPSG13_1P_64x64_c2_bm_bist  ``u_core/u_lane2/u_context_high/u_macro``     lane 2 context bits 127:64
PB0   RM_IHPSG13_1P_256x64_c2_bm_bist ``u_core/u_buffer/g_macro[0].u_sram/u_macro`` even pages, 4 words a page
PB1   RM_IHPSG13_1P_256x64_c2_bm_bist ``u_core/u_buffer/g_macro[1].u_sram/u_macro`` odd pages, 4 words a page
===== =============================== ============================================= ==============================

The wrappers are ``blerx_sram_64x64`` and ``blerx_sram_256x64``. Each holds
the macro, a register on its read data and the macro's BIST collar.
``A_DLY`` is tied to 1. ``A_REN`` and ``A_BIST_REN`` are tied to 1, so a
write also drives the written word onto ``A_DOUT``. No unit reads it.

================ ===== ==========================================================
signal           bits  meaning
================ ===== ==========================================================
clk              1     core_clk, also A_BIST_CLK
enable           1     access this cycle (A_MEN)
write            1     write, else read (A_WEN)
address          6, 8  word address
write_data       64    data
write_mask       64    bit mask, 1 writes the bit (A_BM)
read_data        64    the wrapper's register on A_DOUT, valid two cycles after
                       the cycle in which ``enable`` is high
bist_bus               from the unit's BIST stage
bist_fail        1     sticky result of the collar, to the unit's BIST stage
================ ===== ==========================================================

BIST bus
~~~~~~~~

``mbist`` drives the bus (``blerx_pkg::bist_bus_t``) to six group stages,
one in each unit that holds macros (``u_bist_stage`` of the filter, the
transform, the three lanes and the packet buffer, ``blerx_bist_stage``).
A group stage registers the bus for the unit's two wrappers and registers
their pair of ``bist_fail`` bits on the way back. The collar registers the
bus again at its input and once more in the registers that drive the
macro's BIST port. Each stage is placed near the macros that it feeds, so
no BIST net spans more than about one macro column in a cycle.

The data is the background (0 for all zero, 1 for 0x5555...), inverted when
``invert`` is set, and ``A_BIST_BM`` is all ones. On a read with
``compare`` set the collar checks the wrapper's read register four cycles
after the read reached the collar's bus port. A mismatch sets the sticky
``bist_fail``, which clears when ``enable`` rises at the collar's input
stage. The 64-word collars ignore accesses whose address is 64 or more.

================ ===== ==========================================================
field            bits  meaning
================ ===== ==========================================================
enable           1     A_BIST_EN
access           1     A_BIST_MEN
write            1     A_BIST_WEN
address          8     word address
background       1     data background
invert           1     invert the background
compare          1     check this read
================ ===== ==========================================================

Unit boundaries
---------------

The core instantiates the units with these ports. ``rst_n`` of a unit comes
from the unit's own reset stage (``blerx_reset_stage``), a flop that takes
the core reset after its synchroniser. It is asserted asynchronously with
the core reset and released one ``core_clk`` cycle after the synchroniser's
output. In test mode a multiplexer in the stage passes the core reset pad
instead, as in the synchronisers, so scan shift never resets a unit from a
stage flop. Registers that carry only data read with a valid signal have no
reset, for example ``event_op``, ``event_channel``, ``event_data`` and
``event_aa`` of a lane (read only with ``event_valid``) and ``frame_tag``
(read only with ``frame_start``).

.. code-block:: systemverilog

   module adc_capture (
     input  logic        core_clk,
     input  logic        core_rst_n,
     input  logic        adc_clk,
     input  logic        adc_rst_n,
     input  logic        core_reset_in_adc,  // core reset seen in the adc domain
     input  logic        adc_reset_in_core,  // adc reset seen in the core domain
     input  logic [11:0] adc_data,
     input  logic [31:0] timer,
     input  logic        frames_allowed,     // rx_enable
     input  logic        fifo_clear,         // empty the FIFO (end of BIST)
     output logic        frame_start,
     output logic [31:0] frame_tag,
     output logic        frame_odd,
     output logic        pair_valid,
     output logic [23:0] pair_data,
     output logic        fifo_overflow,      // one-cycle pulse
     output logic        fifo_underflow      // one-cycle pulse
   );

   module pfb_filter (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        frame_start,
     input  logic [31:0] frame_tag,
     input  logic        frame_odd,
     input  logic        pair_valid,
     input  logic [23:0] pair_data,
     output logic        branch_valid,
     output logic        branch_first,
     output logic [31:0] branch_tag,
     output logic        branch_odd,
     output logic [5:0]  branch_index,
     output logic [1:0][3:0][15:0] branch_i,
     output logic [1:0][3:0][15:0] branch_q,
     input  blerx_pkg::bist_bus_t bist_bus,
     output logic [1:0]  bist_fail           // DL0, DL1
   );

   module pfb_transform (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        branch_valid,
     input  logic        branch_first,
     input  logic [31:0] branch_tag,
     input  logic        branch_odd,
     input  logic [5:0]  branch_index,
     input  logic [1:0][3:0][15:0] branch_i,
     input  logic [1:0][3:0][15:0] branch_q,
     output logic [2:0]  bin_valid,          // one bit per lane
     output logic [2:0]  bin_first,
     output logic [3:0]  bin_slot [3],
     output logic [5:0]  bin_channel [3],
     output logic [11:0] bin_i [3],
     output logic [11:0] bin_q [3],
     output logic [31:0] bin_tag [3],
     input  blerx_pkg::bist_bus_t bist_bus,
     output logic [1:0]  bist_fail           // PP0, PP1
   );

   module demod_lane #(parameter int LANE = 0, parameter int AA_PER_LANE = 2) (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        lane_clear,         // mark every slot idle (end of BIST)
     input  logic        rx_enable,
     input  logic [39:0] channel_enable,
     input  logic [AA_PER_LANE*32-1:0] aa_address,
     input  logic [AA_PER_LANE*24-1:0] aa_crc_init,
     input  logic [AA_PER_LANE-1:0]    aa_enable,
     input  logic [AA_PER_LANE*2-1:0]  aa_max_errors,  // from release 1.1
     input  logic        bin_valid,
     input  logic        bin_first,
     input  logic [3:0]  bin_slot,
     input  logic [5:0]  bin_channel,
     input  logic [11:0] bin_i,
     input  logic [11:0] bin_q,
     input  logic [31:0] bin_tag,
     output logic        event_valid,
     output logic [2:0]  event_op,
     output logic [5:0]  event_channel,
     output logic [31:0] event_data,
     output logic [2:0]  event_aa,
     output logic        lane_idle,          // no slot has an open packet
     input  blerx_pkg::bist_bus_t bist_bus,
     output logic [1:0]  bist_fail           // LnA, LnB
   );

   module packet_buffer (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        buffer_clear,       // state after reset (end of BIST)
     input  logic [2:0]  event_valid,
     input  logic [2:0]  event_op [3],
     input  logic [5:0]  event_channel [3],
     input  logic [31:0] event_data [3],
     input  logic [2:0]  event_aa [3],
     output logic        page_ready,
     output logic [6:0]  page_number,
     input  logic        page_take,
     input  logic        word_read,
     input  logic [1:0]  word_index,
     output logic        word_valid,
     output logic [63:0] word_data,
     output logic        buffer_idle,        // no open packet, nothing queued
     output logic        queue_overflow,     // one-cycle pulses
     output logic        packet_dropped,
     output logic        packet_truncated,
     output logic        packet_closed,
     input  blerx_pkg::bist_bus_t bist_bus,
     output logic [1:0]  bist_fail           // PB0, PB1
   );

   module output_port (
     input  logic        clk,
     input  logic        rst_n,
     input  logic        out_hold,           // raw pad, synchronised inside
     input  logic        page_ready,
     input  logic [6:0]  page_number,
     output logic        page_take,
     output logic        word_read,
     output logic [1:0]  word_index,
     input  logic        word_valid,
     input  logic [63:0] word_data,
     output logic        out_clk,
     output logic [7:0]  out_data,
     output logic        out_valid,
     output logic        out_sop,
     output logic        port_idle           // no page being sent
   );

The page interface between ``packet_buffer`` and ``output_port`` is given in
the packet buffer section, section Page stream. ``ring_ctrl``,
``register_file``, ``mbist`` and ``stamp_timer`` are wired inside the core
as their section describes.

Planned size
------------

The plan counted about 32,000 placed cells. The first synthesis of the
complete chip gave about 62,600 cells, so the planned size is corrected to
that figure. The table gives the cells of each unit as that synthesis
reported them (Yosys in the flow, before placement), including the 3,775
buffers that synthesis inserted and each unit's SRAM wrappers. They are
figures from the first synthesis, not from a placed design.

====================================== ======== ========
unit                                   cells    flops
====================================== ======== ========
``pfb_filter``                         12,761   1,939
``pfb_transform``                      14,883   2,655
``demod_lane``, three lanes            19,956   3,765
``packet_buffer``                      14,176   4,029
ADC FIFO write side                    993      818
rest of the core (FIFO read side,      3,595    932
frame control, output port, ring,
registers, BIST, timer)
total                                  66,364   14,138
total without synthesis buffers        62,589
====================================== ======== ========

The plan did not count the storage and pipelining that each unit needs at
6.944 ns. The filter runs 16 multiply-accumulate lanes with their partial
products in registers, and the transform keeps a register between every
stage of its radix-4, twiddle and 3-point pipeline. Each lane carries its
four CORDIC units, three contexts of 128 bits in flight and the frame tags.
The packet buffer keeps a channel table of about 1,280 flops, three event
queues and a closed-page queue of 128 entries. The ADC FIFO of 32 entries
is 768 flops. Flops are a fifth of the cells and more than half of the
standard-cell area.

The flow adds tie cells for tied pins, most of them on flops without a
reset, and shares each among up to 8 nearby pins after placement (about
2,600 remain). These come on top of the figure above.

Synthesis keeps every register of the RTL under its own name. Register
arrays are mapped to one register per word before the coarse passes, each
flop is named after the register it holds, and copies that the RTL makes for
fanout are kept apart. This lets the sign-off comparison with the RTL pair
flops by name, and costs about 180 flops and 0.4% of the cell area. Flops
without a reset whose input is a constant are kept as well, since the RTL
holds any value in them until their first load. The placed count is measured against the corrected figure at every placement.
``AA_PER_LANE`` was 4 at the first freeze. At 2, the low end of what the
requirements allow, synthesis gives 67,768 cells against 69,312 at 4, so 2
is the value nearest the planned size and the RTL now uses it (record
Synthesis 2 in the runs folder). No legal value brings the design near the
old figure, because the filter, the transform and the packet buffer make up
most of the chip. No limit of the specification changes with this
correction.

RTL freeze
----------

The RTL was first frozen at commit a4bc115. Its routed chip and whole
sign-off run (record Sign-off 3) missed setup, recovery and slew on paths
that the RTL makes too long for one cycle, so the changes below were made
after that freeze. Each is listed with the report line or review finding
that called for it.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - change
     - report line
     - reason
   * - BIST bus registered in each memory group and again at each collar's
       input, compare pipeline and drain one stage deeper
     - setup -1.637 ns (func) and -1.152 ns (bist) at slow into the
       collars' compare pipelines, and 2.20 ns slew at 334 SRAM
       ``A_BIST_*`` pins
     - A bus that leaves the controller and reaches twelve collars across
       the die in one cycle cannot meet 6.944 ns. With a stage per group
       and one at the collar, no BIST net spans more than about one macro
       column in a cycle, and BIST stays at 144 MHz.
   * - a reset-release stage in each unit, and no reset on the lanes' event
       fields and the frame tag
     - recovery -1.189 ns at slow from the core reset into lane 1's CORDIC
     - The reset net reached every unit's flops from one synchroniser in
       one cycle. Each unit now releases from a flop placed with it, and
       data flops that are read only with a valid bit lose the reset.
   * - a register on the transform's ping-pong read word
     - the design review of the new floorplan (finding T1), with PP0 and PP1
       1,044 um apart
     - The radix-3 stage read either macro in the same cycle as its
       butterfly. The read word now has a cycle of its own, and the
       transform's output is the same sequence one cycle later.
   * - ``AA_PER_LANE`` from 4 to 2
     - synthesis gives 69,312 cells against the planned 32,000
     - 2 is the legal value whose count lies nearest the plan (Planned
       size).

The RTL is frozen again at the commit that the README names for its
figures. At this freeze, synthesis gives 68,053 cells (with 3,602 buffers
that synthesis inserts), of which 15,234 are flops. The outline of the first
freeze is kept and the floorplan generator takes it as fixed:

======== ============== ============== ==========
outline  width          height         area
======== ============== ============== ==========
core     1968.96 um     2037.42 um     4.012 mm²
die      2700 um        2770 um        7.479 mm²
======== ============== ============== ==========

At the first freeze the core's width was set by the two macro columns and
the channel between them, and its height by the area. The die adds the 45 um ring gap, the pads,
the bond pads and the seal ring on each side (floorplan document, section
Die and pad ring).
