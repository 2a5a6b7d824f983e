Design review
=============

The plan was reviewed twice by engineers who had no part in it and were
given only the requirements and the plan. Each finding below gives the case
that fails, its severity, the fix that the specification now carries, and
the bench run or flow run that shows the fix. Bench runs are named by their
``+test`` argument. The status of each run is in the verification document
and in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Fixed 36-cycle frames drift against an ADC clock a few ppm off, so
       the FIFO overflows in about 2 ms, and frames started on FIFO level
       alone can be 37 cycles and collide a lane's read with another
       channel's write-back.
     - high
     - Elastic frames of 34, 36 or 38 cycles, started on even cycles once
       24 samples are in. Sticky overflow and underflow status.
     - ``ppm_fast`` and ``ppm_slow`` at 0.1%, and the forced overflow in
       ``ppm_fast``
   * - R2
     - With only full pages leaving, the tail of a packet and its CRC result
       never leave.
     - high
     - A packet's last page closes when the packet ends, with its valid
       length and the CRC result in its header.
     - ``workload`` and ``single``
   * - R3
     - Output data and ``out_clk`` launched on one edge fail hold at the
       pins by about 0.8 ns, since the pads fall faster than they rise.
     - high
     - Output registers and the ``out_clk`` toggle launch on opposite
       ``core_clk`` edges.
     - sign-off output hold and setup in ``func`` at slow and fast, and the
       bench's output phase assertion
   * - R4
     - A one-sided reset of the ring handshake makes the core see a toggle
       change and write zero to register 0, or the ring see a completion
       that the core never made.
     - high
     - Either reset clears both sides of the handshake, each released
       through its own synchroniser. The ring answers busy while the core
       is in reset.
     - ``reset_ring`` and ``reset_core``
   * - R5
     - ``adc_rst_n`` alone clears some bits of a Gray pointer, which the
       core reads as 21 new entries of a 16-entry FIFO.
     - medium
     - Either reset empties both sides of the FIFO. The core restarts its
       frames from an empty FIFO.
     - ``reset_adc`` and ``reset_core``
   * - R6
     - BIST started with pages queued and ``out_hold`` high overwrites the
       queued pages, and a read can fall next to an ``A_BIST_EN`` change.
     - medium
     - BIST waits until every unit is idle and the queue is empty, with the
       enables low a cycle either side of an ``A_BIST_EN`` change. Contexts
       and the free list are cleared afterwards.
     - ``bist``
   * - R7
     - ``out_hold`` for 70 us with all channels in tone extension fills the
       pages, and a channel's next packet follows with no end marker.
     - medium
     - One page per open packet is held in reserve, a packet that cannot
       get a page ends with the truncated flag, and every page carries a
       sequence number.
     - ``hold``
   * - R8
     - Forty packets that start together all get pages in PB0, which then
       needs more accesses than a frame has.
     - medium
     - Pages alternate between PB0 and PB1, one masked word write per item,
       and a write queue of at least 16 entries with an overflow flag.
     - ``workload`` with QUEUE_OVERFLOW clear
   * - R9
     - A 24-cycle lane pipeline holds 12 contexts of 128 bits, about 1,500
       scan flops a lane.
     - medium
     - Only the per-sample recurrence lies between context read and
       write-back. The access-address compare runs in a side pipeline.
     - flop and cell count per lane at the first synthesis (``runs/``)
   * - R10
     - A 0.5 ns SRAM clock lead leaves data and address pins about 0.28 ns
       short of hold on over 1,000 pins.
     - medium
     - SRAM clock pins lead the registers by about 1.0 ns at slow, and
       delay cells cover the rest.
     - hold after the clock tree at slow and fast, with the lead and the
       number of hold buffers (``runs/``)
   * - R11
     - The falling-edge ADC capture flops fail hold by about 1.0 ns, and
       the 13 ADC pads span more than band 1.
     - medium
     - A capture strip along the west core edge beside the pads, with
       ``adc_clk`` in the middle of the group and matched delay on each
       data input.
     - sign-off hold and setup on ``adc_data`` at slow and fast
   * - R12
     - The locked cell ceiling of 64,000 could be read as allowing a
       netlist twice the planned size.
     - medium
     - The ceiling stays. The placed cell count is measured at every
       placement. The first synthesis gave about 62,600 cells, so the
       planned size was corrected in the specification (Planned size) with
       its reason. ``AA_PER_LANE`` is now 2, the value whose synthesis came
       nearest the planned size (runs, Synthesis 2: access addresses per
       lane).
     - placed cell count in ``runs/`` and the README
   * - R13
     - The current-density table left out Metal1, TopVia1, TopVia2 and
       TopMetal2, so a check built from it could not cover every strap.
     - low
     - The table lists every layer and cut that carries supply current.
     - the current-density script at 1.25 times peak, seen to fail on a
       narrowed strap

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``ring_rst_n`` alone clears the core-side synchroniser and the edge
       detector behind it at skewed moments, so the running core sees a new
       request. ``adc_rst_n`` alone can clear the read pointer first and
       start a frame from an empty FIFO.
     - high
     - Each domain sees the other's reset only through a synchroniser, on
       assertion as well as release. It first blocks requests and frame
       starts, then clears its own side synchronously.
     - ``reset_ring``, ``reset_adc`` and ``reset_core`` with the assertion
       swept over the cycles of a transfer
   * - S2
     - Scan capture is timed in no mode. In capture the ADC, ring and core
       flops share ``core_clk`` through clock muxes, and the functional
       false paths on hold hide a Gray pointer that races its synchroniser.
     - medium
     - A ``capture`` mode (``test_mode`` 1, ``core_clk`` at 40 ns) without
       the functional crossing exceptions, closed at slow and fast.
     - sign-off setup and hold in ``capture``
   * - S3
     - BIST waits for every unit to be idle, which never happens while the
       ADC streams, so a BIST request waits forever.
     - medium
     - A BIST request stops frame starts, makes the lanes end open packets
       with the truncated flag, and waits for the output to drain. The FIFO
       restarts from empty afterwards.
     - ``bist`` with traffic running
   * - S4
     - A packet that runs out of pages after its start has no room left for
       its truncation trailer, because its last page is full and queued.
     - medium
     - The result of a packet is in the header of its last page, which is
       written when the page closes, so every page has room for it.
     - ``hold``
   * - S5
     - A page closed while its last writes still wait in the write queue is
       read by an idle output before those writes land.
     - medium
     - The header write that closes a page passes through the write queue
       behind the page's data, and the page joins the output queue only
       once that write has reached the macro.
     - ``workload`` and the packet buffer's unit bench

Review of the changed floorplan and the RTL after freeze
--------------------------------------------------------

After the first full pass the filter and the transform were put in one band
across the core, the BIST bus was staged per memory group and at each
collar, and each unit got its own reset-release stage (specification,
section RTL freeze). These changes were reviewed in the same way, from the
requirements, the floorplan document and the specification alone, before
the new floorplan was routed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - PP0 and PP1 stand in different macro columns, 1,044 um apart bit for
       bit, and the radix-3 stage reads either of them in the same cycle as
       its butterfly. A register-to-register path of 1,044 um takes about
       1.0 ns at slow before any logic, and the plan's own figures show
       -1.15 ns after placement.
     - high
     - The transform registers the read word before the radix-3 stage, so
       the long wire has a cycle of its own. The output is the same
       sequence one cycle later, and the latest OPEN moves from 106 to 107
       cycles after its tag, inside ``STAMP_LATENCY``.
     - the pfb bench's first-bin latency check (60 cycles), setup at slow
       in the routed chip
   * - T2
     - The per-unit reset-stage flops become scan flops. If their outputs
       were the unit resets during shift, a 0 shifted through a stage would
       clear its unit's flops and corrupt the chain.
     - medium
     - None needed. Each stage has the same test-mode bypass as the
       synchronisers (``sg13g2_mux2_2``), so in test mode every unit reset
       comes straight from the core reset pad, which the tester holds high
       during shift. The specification's Unit boundaries section now says
       so.
     - the scan shift simulation through every chain
   * - T3
     - The power-grid figures were those of the old arrangement. The worst
       VDD cell of that analysis lies in a lane band now, and the new
       shared band puts about 552,000 um² of cells across the die's
       centre, farthest from the pads, with 2.6 mV of margin.
     - medium
     - The drop is analysed again on the new chip by ``make power`` in
       ``make signoff``, and the grid now has a stub from every supply pad
       to its ring and every strap carried to the ring.
     - ``make power`` at 1.25 times peak on the final chip
   * - T4
     - The floorplan document gave the 13 ADC pads' span as about 1,000 um
       (it is about 1,790 um) and placed the free band one macro below the
       filter (it is about 415 um below, past PP0 and the transform).
     - low
     - Both figures corrected. Timing of the capture strip is not affected
       (700 um between flops is about 0.8 ns against 10.4 ns).
     - sign-off hold and setup on ``adc_data``
   * - T5
     - ``AA_PER_LANE`` went from 4 to 2 at the same freeze as other
       changes, so its own saving was not shown and both counts stay at
       2.1 times the plan.
     - low
     - Synthesis 2 (runs) gives the count that differs only in
       ``AA_PER_LANE``: 69,312 cells at 4 and 67,768 at 2. The
       requirements allow 2 to 8, and the specification asks for the value
       nearest the planned size, so 2 stays.
     - Synthesis 2

Status after the first full pass
--------------------------------

The bench runs named above all pass (17 of 17 items at RTL freeze, and again
in CI). The findings that need a routed chip were judged by the whole
``make signoff`` run on the frozen RTL's release build (runs, sign-off run
3) and the runs named below.

===== ================================================================ ============
id    result                                                           status
===== ================================================================ ============
R3    Output setup and hold at the pins passed in func and bist at      shown
      every corner. The clock report gives the stream +2.75 ns of
      setup and +1.65 ns of hold at the pins at slow after the frozen
      RTL's clock tree, with the ``out_clk`` toggle 0.04 ns after the
      stream registers.
R10   The SRAM clock lead is 0.78 to 1.10 ns at slow after the frozen   shown, hold
      RTL's tree, with 3,547 delay cells. Hold in func missed by        open
      0.082 ns at fast on the release chip (sign-off run 3), on 19
      scan inputs of the odd twiddle, not on SRAM pins.
R11   ``adc_data`` setup and hold passed in func and bist at every      open in
      corner. In shift and capture the capture flops take ``core_clk``  shift and
      through the clock mux and missed hold by 0.619 ns at fast on the  capture
      release chip (sign-off run 3), and their port skew was 1.471 ns
      against 1.2 ns.
R12   69,312 cells synthesised at RTL freeze (specification, Planned    shown
      size). The sign-off size check against the ceiling passed on the
      first routed chip.
R13   The current-density script covers every layer and cut of the      open
      table and each supply pad. It failed on a strap narrowed on
      purpose (16.86 against 11.2 mA/um). On the release chip every
      strap, via and pad is within its limit, and 3,277 Metal1 items
      read over it because the drop analysis shorts the decap cells'
      pin fingers (sign-off run 3).
S2    Capture mode was timed at every corner. Its only miss is the      open
      ADC capture hold of R11.
===== ================================================================ ============
