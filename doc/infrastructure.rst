Capture, crossings, ring, BIST and pads
=======================================

This section covers the logic around the signal path: the ADC capture and
its frame controller, the three clock domains and their resets, the register
ring, the memory BIST controller, the time stamp counter and the pad ring.
The register map, the ring frame and the pad order that a board sees are in
the interface document. Here we describe how the chip implements them.

ADC capture
-----------

``adc_data`` is captured on both edges of ``adc_clk``. The rising-edge flop
takes the first sample of a pair and the falling-edge flop the second, and
every rising edge writes the pair ``{second, first}`` into the FIFO. The
falling-edge flops have no reset or enable, so that they can head a scan
chain.

The FIFO has 32 entries of one pair each, written on ``adc_clk`` and read on
``core_clk``, with Gray pointers of 6 bits and a two-stage synchroniser on
each side. The storage is flops in the ``adc_clk`` domain. The core reads an
entry only after its pointer has crossed, so the entry has been stable for at
least two core cycles when it is read. A pair that finds the FIFO full is
dropped, and the write side flips a toggle that the core turns into a
``fifo_overflow`` pulse.

We chose 32 entries over 16 because the write side sees the core's reads
late. At the start of a frame's reads the FIFO holds up to 14 entries. The
write side sees the first read one to two ``adc_clk`` cycles later and writes
on meanwhile, so with 16 entries it could find the FIFO full although the core
was about to empty it. The unit bench measured at most 14 entries in use as
the write side sees them, with ADC offsets of 0.1%.

Frame controller
~~~~~~~~~~~~~~~~

The frame controller runs on ``core_clk`` and counts cycles since the last
frame start. Even cycles are counted from the first cycle after the core
reset ends. The start rules are those of the specification, section Frame:

============================== ==================================================
cycles since the last start    frame starts when
============================== ==================================================
below 34                       never
34 or 36                       12 entries are present
38                             always, with ``fifo_underflow`` when fewer than
                               12 entries are present
============================== ==================================================

The first frame after reset, after an ADC reset or after reception was off
starts on the first even cycle at which 12 entries are present, with no
forced start. A frame reads its 12 entries on consecutive cycles. The read
takes two cycles (an 8:1 mux in each), so the pairs leave on the 2nd to 13th
cycle after ``frame_start``. An entry missing from an underflowing frame
leaves as zero.

The tag of a frame is the timer value in the cycle in which the synchronised
write pointer first shows the frame's 12th entry. The controller keeps one
target pointer for the next frame and takes the tag when the write pointer
reaches it, which may be before the frame starts. ``frame_odd`` is the parity
of the frame count since the core reset, 0 for the first frame.

While ``frames_allowed`` is low, or while ``fifo_clear`` is high, the
controller reads and discards one entry a cycle, so the FIFO stays empty and
never overflows while reception is off. A frame already started always gives
its 12 pairs.

Clock domains and crossings
---------------------------

In test mode the ``adc_clk`` and ``ring_clk`` domains are clocked by
``core_clk`` through ``blerx_clock_mux``.

========================= ========== ========== ================================
crossing                  from       to         scheme
========================= ========== ========== ================================
FIFO write pointer        adc        core       Gray, 2 stages
FIFO read pointer         core       adc        Gray, 2 stages
FIFO entries              adc        core       data held, read after its pointer
overflow                  adc        core       toggle, 2 stages
ring request              ring       core       toggle, 3 stages
ring command (40 bits)    ring       core       data held until acknowledged
ring acknowledge          core       ring       toggle, 3 stages
ring response (32 bits)   core       ring       data held until the next request
adc reset level           adc        core       2 stages
ring reset level          ring       core       2 stages
core reset level          core       adc, ring  2 stages each
``sync_in``               pad        core       2 stages, edge detect
``strap[6:0]``            pad        core       2 stages, sampled once
========================= ========== ========== ================================

Resets
------

Each reset pad goes through ``blerx_reset_sync`` in its own domain, which
asserts at once and releases two cycles after the pad. The core reset then
passes one more flop for each unit (``blerx_reset_stage``), placed with the
unit, so that the release reaches the unit's flops from nearby and not from
across the die. There are 12 stages, one each for the timer, the core side
of the ADC capture, the filter, the transform, the three lanes, the buffer,
the output port, the core side of the ring, the register file and
``mbist``. A stage asserts with the core reset and releases one cycle after
it, so the core units leave reset three cycles after the pad. The levels
that show the core reset in the ADC and ring domains are taken from the
synchroniser's output, one cycle ahead of the units. In test mode every
domain and every unit takes its reset from ``core_rst_n`` through the
bypass mux of its synchroniser or stage, so scan keeps control of every
reset.

A domain's own reset clears its flops asynchronously. No reset reaches
another domain's flops directly. Each domain sees the other resets only as
levels through a two-stage synchroniser, and these synchronisers have no
reset of their own, so that a domain does not see the other in reset the
moment that it is reset itself. While the level shows the other domain in
reset, a domain blocks its side of the crossing (no frame start, no register
access, no write into the FIFO) and clears it synchronously.

The FIFO write side is the one exception to the first rule. Its pointer and
overflow toggle are cleared synchronously, two ``adc_clk`` cycles after the
ADC reset reaches it, and the read pointer synchroniser on that side runs
through the reset. By then the core has seen the reset and blocked, so the
core never acts on a Gray pointer that jumps. An ADC reset stops writes within
two ``adc_clk`` cycles.

The ring handshake uses three stages for each toggle against two for the
reset level. A reset clears a toggle no earlier than the reset level starts
to cross, so the level always arrives in the same cycle as the false toggle
or before it, and the false toggle is blocked. The held command and the held
response have no reset, so a reset cannot change them while the other side
may still copy them. A command that reached the core before a ring reset may
therefore still be applied, but its response is lost.

=========== =============================================== ==================
reset       needs                                           time at the slowest
=========== =============================================== ==================
core_rst_n  3 cycles of release and 3 cycles to clear,      300 ns
            and the ring must see it: 3 ``ring_clk`` cycles
adc_rst_n   2 ``adc_clk`` cycles, and 3 core cycles for the 63 ns
            core to block first
ring_rst_n  2 ``ring_clk`` cycles of release and 3 core     200 ns
            cycles for the core to block
=========== =============================================== ==================

With ``ring_clk`` at 10 MHz the minimum length of 1 us of the interface
document covers every case. Below 3 MHz the three ``ring_clk`` cycles that
``core_rst_n`` and ``ring_rst_n`` need take longer, and the interface
document's section Resets asks for them as well. A
ring frame may begin on the third rising ``ring_clk`` edge after
``ring_rst_n`` rises, when the ring domain has left reset. Until the ring sees
the core out of reset, a command is answered busy and not performed.

Register ring
-------------

``ring_serial`` shifts on rising ``ring_clk`` edges while ``ring_cs_n`` is
low. On the first rising edge with ``ring_cs_n`` high after a frame, it copies
the frame into the held command, flips the request toggle and loads a busy
response (bit 39 low, the command's address). The core copies the command,
performs the access in the next cycle and returns the register's new value
with the acknowledge toggle one cycle later. The ring loads the complete
response when the acknowledge arrives, as long as ``ring_cs_n`` is still
high. The unit bench measured completion 4 ``ring_clk`` cycles after the
rising ``ring_cs_n`` edge, against the 12 allowed. A frame that the host
starts before the completion keeps the busy response, and a command that
arrives while the previous one is still pending is not performed.

The register file follows the map of the interface document. These points
are not fixed there:

* Writes to CHANNEL_EN0, CHANNEL_EN1 and the access-address table are ignored
  while CONTROL.RX_ENABLE is 1. The response shows the unchanged value.
* CONTROL.BIST_REQUEST reads 1 from the write that sets it until BIST has
  finished. Writing 0 to it has no effect.
* The straps pass a two-stage synchroniser that runs during reset, and the
  STRAPS register takes them in the first cycle after the core reset ends.
* The lanes and the frame controller get RX_ENABLE through a register, forced
  low while BIST is pending or running.

Memory BIST
-----------

A write of 1 to CONTROL.BIST_REQUEST sets BIST_PENDING, which forces
reception off. ``mbist`` then waits for all of the following at once:
``lane_idle`` of all three lanes, ``buffer_idle``, ``port_idle``, and 512
cycles since the last ``frame_start``. The last condition covers the filter
and the transform, which have no idle output, since a frame passes both in
well under 300 cycles. The lanes close their open packets with ABORT while
the bins of the frames still in flight arrive, so the wait always ends
unless ``out_hold`` keeps pages queued.

The test is March C- over 256 addresses, one operation a cycle, first with the
all-zero background and then with 0x5555...:

======== ========= ===============
element  order     operations
======== ========= ===============
0        up        write 0
1        up        read 0, write 1
2        up        read 1, write 0
3        down      read 0, write 1
4        down      read 1, write 0
5        up        read 0
======== ========= ===============

Here 0 and 1 stand for the background and its inverse. The 64-word collars
ignore addresses of 64 and above. The bus enable rises two cycles before the
first access and falls eleven cycles after the last one, so every A_MEN and
A_BIST_MEN is low for at least a cycle on either side of an A_BIST_EN change.
The bus passes three register stages on its way to a macro (the group stage,
the collar's input stage and the collar's macro-side registers), and each
pair of fail bits passes the group stage on its way back. The enable and the
accesses are delayed alike, so the macros see the same spacing as the
controller sends. The last read of the march runs as follows, counting clock
edges from the one at which ``mbist`` registers it:

====== ==================================================================
edge   step
====== ==================================================================
0      ``mbist`` registers the read
1      group stage
2      collar input stage
3      collar's macro-side registers (``address_q``, ``compare_pipe[0]``)
4      macro read
5      wrapper's read register
6      collar's sticky fail
7      fail pair registered in the group stage
11     ``mbist`` stores BIST_FAIL and drops the enable
14     enable low at the macros
15     BIST_DONE and the clear pulses
====== ==================================================================

The map could be taken at edge 8 at the earliest. Taking it at 11 keeps the
three spare cycles that the controller had before the bus was staged. At
edge 15 ``mbist`` sets BIST_DONE, sets BIST_FAIL in STATUS when any collar
failed, pulses ``lane_clear``, ``buffer_clear`` and ``fifo_clear`` together,
and clears BIST_REQUEST. The clears come one cycle after the enable has
fallen at the macros, so no functional access comes next to the edge. A
clean run takes 5,136 cycles from the enable to BIST_DONE.

Time stamps
-----------

``stamp_timer`` counts ``core_clk`` cycles in 32 bits. The upper half takes
a registered carry from the lower half, so no 32-bit adder sits in one cycle.
A rising ``sync_in`` edge passes two synchroniser stages and an edge detect,
and the counter reads zero after the third rising ``core_clk`` edge that
follows the pad edge. The core checks in simulation that every OPEN event
leaves before the timer reaches its stamp, as a signed 32-bit difference, so
that the check holds across the wrap of the counter.

Scan ports
----------

While ``test_mode`` is high, ``adc_data[7:0]`` are the scan inputs (the nets
``scan_in[7:0]`` of ``blerx_core``) and ``out_data[7:0]`` the scan outputs.
A mux in ``blerx_core`` in front of the output pads selects the eight nets
``scan_out[7:0]``. Each is driven by a ``sg13g2_buf_1``
(``g_scan_out[n].u_scan_out``) whose input is tied low in the RTL and which
the scan flow connects to the end of chain ``n``.

Pads
----

``blerx_chip`` places one pad cell for each entry of the table below. Inputs
use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The RTL connects
only the signal pins, and the supply pads have none. Corners, fillers and
bond pads are added by the flow. West and east run from north to south,
north and south from west to east, and the index counts from 0 in that
order.

===== ===== ==================== ===================
edge  index instance             cell
===== ===== ==================== ===================
west  0     pad_iovdd_west       sg13g2_IOPadIOVdd
west  1     pad_adc_data_11      sg13g2_IOPadIn
west  2     pad_adc_data_10      sg13g2_IOPadIn
west  3     pad_adc_data_9       sg13g2_IOPadIn
west  4     pad_adc_data_8       sg13g2_IOPadIn
west  5     pad_adc_data_7       sg13g2_IOPadIn
west  6     pad_adc_data_6       sg13g2_IOPadIn
west  7     pad_vdd_west0        sg13g2_IOPadVdd
west  8     pad_adc_clk          sg13g2_IOPadIn
west  9     pad_vss_west0        sg13g2_IOPadVss
west  10    pad_adc_data_5       sg13g2_IOPadIn
west  11    pad_adc_data_4       sg13g2_IOPadIn
west  12    pad_adc_data_3       sg13g2_IOPadIn
west  13    pad_adc_data_2       sg13g2_IOPadIn
west  14    pad_adc_data_1       sg13g2_IOPadIn
west  15    pad_adc_data_0       sg13g2_IOPadIn
west  16    pad_iovss_west       sg13g2_IOPadIOVss
east  0     pad_iovdd_east       sg13g2_IOPadIOVdd
east  1     pad_out_data_7       sg13g2_IOPadOut16mA
east  2     pad_out_data_6       sg13g2_IOPadOut16mA
east  3     pad_out_data_5       sg13g2_IOPadOut16mA
east  4     pad_out_data_4       sg13g2_IOPadOut16mA
east  5     pad_vdd_east0        sg13g2_IOPadVdd
east  6     pad_out_clk          sg13g2_IOPadOut16mA
east  7     pad_vss_east0        sg13g2_IOPadVss
east  8     pad_out_data_3       sg13g2_IOPadOut16mA
east  9     pad_out_data_2       sg13g2_IOPadOut16mA
east  10    pad_out_data_1       sg13g2_IOPadOut16mA
east  11    pad_out_data_0       sg13g2_IOPadOut16mA
east  12    pad_out_valid        sg13g2_IOPadOut16mA
east  13    pad_out_sop          sg13g2_IOPadOut16mA
east  14    pad_out_hold         sg13g2_IOPadIn
east  15    pad_irq              sg13g2_IOPadOut16mA
east  16    pad_iovss_east       sg13g2_IOPadIOVss
north 0     pad_iovdd_north      sg13g2_IOPadIOVdd
north 1     pad_strap_0          sg13g2_IOPadIn
north 2     pad_strap_1          sg13g2_IOPadIn
north 3     pad_vdd_north0       sg13g2_IOPadVdd
north 4     pad_vss_north0       sg13g2_IOPadVss
north 5     pad_test_mode        sg13g2_IOPadIn
north 6     pad_scan_en          sg13g2_IOPadIn
north 7     pad_core_clk         sg13g2_IOPadIn
north 8     pad_core_rst_n       sg13g2_IOPadIn
north 9     pad_sync_in          sg13g2_IOPadIn
north 10    pad_vdd_north1       sg13g2_IOPadVdd
north 11    pad_vss_north1       sg13g2_IOPadVss
north 12    pad_strap_2          sg13g2_IOPadIn
north 13    pad_strap_3          sg13g2_IOPadIn
north 14    pad_iovss_north      sg13g2_IOPadIOVss
south 0     pad_iovdd_south      sg13g2_IOPadIOVdd
south 1     pad_adc_rst_n        sg13g2_IOPadIn
south 2     pad_strap_4          sg13g2_IOPadIn
south 3     pad_vdd_south0       sg13g2_IOPadVdd
south 4     pad_vss_south0       sg13g2_IOPadVss
south 5     pad_strap_5          sg13g2_IOPadIn
south 6     pad_strap_6          sg13g2_IOPadIn
south 7     pad_ring_clk         sg13g2_IOPadIn
south 8     pad_ring_cs_n        sg13g2_IOPadIn
south 9     pad_ring_sdi         sg13g2_IOPadIn
south 10    pad_vdd_south1       sg13g2_IOPadVdd
south 11    pad_vss_south1       sg13g2_IOPadVss
south 12    pad_ring_sdo         sg13g2_IOPadOut16mA
south 13    pad_ring_rst_n       sg13g2_IOPadIn
south 14    pad_iovss_south      sg13g2_IOPadIOVss
===== ===== ==================== ===================

Unit tests
----------

``tests/unit/infra/run.sh`` builds the benches with Verilator and runs them,
and fails when any run does not end in PASS. Each bench runs with the plain
``blerx_sync`` and with a bench model whose first stage takes a bit that
changed less than 2 ns before the edge one cycle late at random, as a
metastable flop may. Runs marked random start from random flop values.
``tests/unit/infra/synth.sh`` synthesises each unit on the slow corner.

=============== ======================================================================
bench           checks
=============== ======================================================================
tb_adc_capture  12 consecutive pairs per frame, 34, 36 or 38 cycles apart on even
                cycles, samples in order, tag 2 or 3 cycles after the write of the
                frame's last entry, no overflow or underflow, at 0 and +-0.1% ADC
                offset. Overflow at +20% and underflow at -10%. Reception switched
                off and on 20 times. Each reset alone and both for 1 us, stepped
                across an ``adc_clk`` period and at random times, with no frame start
                while blocked, no jump of the synchronised write pointer, and the first
                pair written after the reset delivered first.
tb_ring         Every register after reset and after writes, unmapped addresses, the
                table lock, W1C with a set in the cycle of the clearing write, a read
                that meets a PACKETS increment, irq, RX_ACTIVE, the BIST request.
                Each reset alone and both for 1 us at 48 points of a write transfer,
                then a frame from the first ring cycle after the release, with every
                register checked. A ring reset while the idle request toggle is 1,
                60 times.
tb_mbist        The twelve wrappers behind six group stages, with the kit's SRAM
                models. Waits while lanes, buffer, output or a recent frame are
                busy, enable spacing at every macro, 5,136 cycles, every word left
                at 0x5555..., an upset in PP0 and in PB1 during the first
                background, and a late upset planted in the last word of PB1
                during the last element, which only the last read of the march
                sees. Each upset must show in the BIST_FAIL map and in the
                collars' fail bits, and a clean run follows them.
tb_timer        200,000 cycles against a reference count across the carry between
                the halves, and zeroing on the third edge after ``sync_in`` rises.
tb_chip         The whole chip with bench models of the pad cells: ID and STRAPS
                through the pads, frames with reception on, a BIST request while the
                ADC streams that finishes with no failure and frames that resume, and
                the scan outputs low in test mode.
=============== ======================================================================

The synthesis script maps each unit with Yosys onto the slow corner
(1.08 V, 125 C) and lets OpenROAD repair fanout and setup on wire estimates,
with every clock at 6.944 ns. These figures have no placement:

============= ====== ========== ===========
unit          cells  area um2   slack ns
============= ====== ========== ===========
adc_capture   3,560  81,266     0.19
stamp_timer   142    2,743      4.85
ring_ctrl     427    11,424     4.54
register_file 1,073  25,371     4.19
mbist         248    4,765      3.87
============= ====== ========== ===========

The FIFO storage of 768 flops is most of ``adc_capture``.

Each bench was seen to fail once on a deliberate fault in the RTL: the
falling-edge capture moved to the rising edge, the ring request synchroniser
cut to two stages, the BIST enable dropped right after the last access, and
the timer carry taken one count late. With the staged bus, ``tb_mbist``
also fails when the BIST_FAIL map is taken at edge 7, one cycle before the
last fail pair returns, because the late upset in PB1 is then missed. It
passes with the map at edge 8.
