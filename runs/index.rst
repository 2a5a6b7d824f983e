Runs
====

Each row is one run of the flow that decided something, with its record
beside it. Slack is setup at the slow corner with placement parasitics, 5%
OCV and the constraints' clock uncertainty, and hold is the worst hold slack
at the slow corner with ideal clocks. From the clock tree on, clocks are
propagated, hold is the worst of both corners, and from global routing the
parasitics are those of the global or detailed route. Overflow is the placement
density overflow at the end of global placement, and from global routing the
router's total overflow. Area and cells count the standard
cells (without pads, fill and macros) of the last database that the run
wrote. A '-' marks a figure that the run did not reach or did not measure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um²)
     - cells
   * - place_1
     - global placement, gate failed on 341 endpoints
     - -51.2 (before repair)
     - -102,911
     - -
     - 0.099
     - -
     - 1,482,628
     - 78,492
   * - place_2
     - timing-driven global placement after the fix, then repair_design
     - -45.4
     - -7,134
     - -
     - -
     - -
     - -
     - -
   * - place_3
     - repair_design, legalisation stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - 84,111
   * - place_4
     - setup and hold repair in the stock stage
     - -0.299
     - -0.495
     - -0.710
     - 0.099
     - -
     - -
     - -
   * - place_5
     - legalised, setup repaired
     - -0.299
     - -0.495
     - -0.710
     - 0.099
     - -
     - 1,470,058
     - 73,564
   * - place_6
     - scan stitched, legalised, setup repaired
     - -0.703
     - -3.04
     - -0.666
     - 0.099
     - -
     - 1,490,856
     - 76,430
   * - synth_1
     - synthesis after unit timing closure (commit 0250a68)
     - -
     - -
     - -
     - -
     - -
     - -
     - 69,425
   * - signoff_placed_1
     - size, structure, crossings and gatesim on the placed netlist: all pass
     - -
     - -
     - -
     - -
     - -
     - -
     - 69,393 (synthesised)
   * - cts_1
     - clock tree, repair stopped on the stream pins
     - -2.979 (flow, both corners)
     - -196.9
     - -3.243
     - -
     - -
     - -
     - -
   * - cts_2
     - clock tree with SRAM lead, setup and hold repaired
     - -0.265
     - -3.02
     - -0.048 (fast)
     - -
     - -
     - 1,777,941
     - 86,090
   * - route_1
     - GDS with seal ring and fill; 2 antenna violations, density fails GFil.g, M2.j, MnFil.h
     - -0.748 (extracted, func)
     - -
     - -0.088 (fast)
     - 0
     - 0
     - 1,790,713
     - 87,319
   * - route_2
     - trial with diodes at the SRAM edges, stopped in global route (GRT-0116)
     - -
     - -
     - -
     - 0, then congestion after repair
     - -
     - -
     - -
   * - fill_1
     - own fill on route_1's GDS: density markers 54 to 2
     - -
     - -
     - -
     - -
     - 2 (density)
     - -
     - -
   * - power_1
     - drop 3.20% with one pad a net, 1.26% with six; current density fails on rails
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff_1
     - whole sign-off on route_1: 20 passed; failed rtl, ir, drc, slack, clocks, electrical, record
     - -1.390 (func, slow)
     - -22.8
     - -0.965 (shift, slow)
     - -
     - density only
     - 1,790,713
     - 87,319
   * - route_3
     - release build of the frozen RTL, detailed route clean, 1 antenna net
     - -
     - -
     - -
     - 0 (third start)
     - 0 (router)
     - -
     - -
   * - signoff_2
     - frozen RTL's routed chip without the decks: failed slack, clocks, electrical, antenna
     - -1.637 (func, slow)
     - -64.4
     - -0.841 (shift, slow)
     - -
     - not run
     - 1,806,128
     - 87,154
   * - signoff_3
     - whole ``make signoff`` on the release build: open slack, clocks, electrical, antenna, drc, goals
     - -1.637 (func, slow)
     - -64.35
     - -0.841 (shift, slow)
     - -
     - M2Fil.h, 3 windows
     - 1,806,128
     - 87,154
   * - fill_2
     - metal bars ahead of the fill squares on the release GDS: M2Fil.h windows 3 to 5, not kept
     - -
     - -
     - -
     - -
     - M2Fil.h, 5 windows
     - -
     - -
   * - eco_1
     - ECO on the routed release chip, repair and incremental routing: 0 router violations, 0 antenna nets
     - +0.056 (repair's view, slow)
     - -
     - +0.051 (repair's view, fast)
     - -
     - 0 (router)
     - -
     - -
   * - signoff_4
     - whole ``make signoff`` with the ECO stage: setup worse on BIST nets, stage taken out of make final
     - -5.760 (func, slow)
     - -253.4
     - -0.840 (shift, slow)
     - -
     - M2Fil.h, 3 windows
     - 1,809,800
     - -
   * - synth_2
     - synthesis at ``AA_PER_LANE`` 4 and 2, and of the RTL after freeze
     - -
     - -
     - -
     - -
     - -
     - -
     - 68,053
   * - place_7
     - filter and transform in one band, frozen RTL, through global route
     - -2.591 (global route, before repair)
     - -192.2
     - -
     - 0
     - -
     - -
     - -
   * - eco_2
     - ECO with estimates for changed nets on the release chip, stopped in its antenna round
     - -0.837 (estimate, slow)
     - -
     - +0.100 (estimate, fast)
     - -
     - -
     - -
     - -
   * - route_4
     - RTL after freeze on the new floorplan, ``make final``, 0 router violations, 0 antenna nets
     - -0.317 (global route after repair)
     - -0.71
     - +0.056 (fast, global route)
     - 0
     - 0 (router)
     - -
     - 68,072 (synthesis)
   * - signoff_5
     - whole sign-off of route 4: one clock gate left open by the tree builder, SIGNOFF FAIL
     - -1.261 (func, slow)
     - -79.4
     - -0.041 (shift, fast)
     - -
     - see record
     - -
     - -
   * - rc_fit_1
     - flow's wire RC fitted to sign-off run 5's extraction; clock fanout split tried on route 4's tree
     - -0.244 (placement estimate of route 4, was -0.157)
     - -
     - -
     - -
     - -
     - -
     - -
   * - route_5
     - route 4's flow with the clock gates kept apart, ``make signoff`` from dcda6f3
     - -0.053 (global route after repair, platform RC)
     - -0.06
     - +0.100 (fast, global route)
     - 0
     - 0 (router)
     - -
     - -
   * - signoff_6
     - sign-off of route 5, stopped in DRC: the open clock gate's classes all pass
     - -1.177 (func, slow)
     - -41.5
     - -0.066 (shift, fast)
     - -
     - not run
     - -
     - -
   * - route_6
     - fitted wire RC, 20% slew and load margins, stub stripes, clock fanout split; first global route stopped (signal 11)
     - -0.294 (global route after repair, fitted RC)
     - -0.32
     - +0.024 (fast, global route)
     - 0
     - 0 (router)
     - -
     - -
   * - signoff_7
     - sign-off of route 6, SIGNOFF FAIL: slack, electrical and 2 DRC markers left, clocks met
     - -0.616 (func, slow)
     - -2.81
     - -0.0002 (fast)
     - -
     - 2 (TM1.b)
     - -
     - -
   * - eco_3
     - ECO on route 6's extraction, routed; its sign-off run was stopped by the kernel for memory
     - -0.368 (routed, own extraction, slow)
     - -0.46
     - +0.082 (routed, fast)
     - -
     - -
     - -
     - -
   * - route_7
     - stubs clear of own straps, fanout split, setup repaired after the hold buffers, ``make signoff`` of 8f74114
     - +0.114 (global route after repair, fitted RC)
     - 0
     - +0.044 (fast, global route)
     - 0
     - 0 (router)
     - -
     - -
   * - signoff_8
     - sign-off of route 7, SIGNOFF FAIL: setup and 3 electrical pins open, DRC clean, mutants run error under load
     - -0.185 (func, slow)
     - -0.45
     - +0.026 (fast)
     - -
     - 0
     - -
     - -
   * - eco_4
     - ECO on route 7's extraction: leftover slew and load fixed, setup repaired again after settling
     - +0.138 (estimate, slow)
     - 0
     - +0.100 (estimate, fast)
     - -
     - -
     - -
     - -
   * - eco_5
     - the ECO as the last stage of ``make final`` on route 7 (SRAM outputs over 51.2 fF buffered), routed and extracted again
     - +0.048 (func, slow)
     - 0
     - +0.090 (fast)
     - -
     - 0 (router)
     - -
     - -
   * - signoff_9
     - sign-off of ECO 5, SIGNOFF FAIL only on the two stale pending rows; every item passes, DRC and LVS clean
     - +0.048 (func, slow)
     - 0
     - +0.090 (fast)
     - -
     - 0
     - -
     - -
   * - route_8
     - ``make signoff`` from a clean clone (409bb32, moved to 3786c87 before sign-off): the same databases as route 7, then the ECO in ``make final``
     - +0.048 (func, slow, the ECO's extraction)
     - 0
     - +0.090 (fast)
     - 0
     - 0 (router)
     - -
     - -
   * - signoff_10
     - sign-off of route 8, SIGNOFF PASS, 28 checks passed (release 1.0)
     - +0.048 (func, slow)
     - 0
     - +0.090 (fast)
     - -
     - 0
     - -
     - -
   * - signoff_11
     - release bars on route 8's ECO chip, SIGNOFF PASS, 30 checks passed
     - +0.048 (func, slow)
     - 0
     - +0.090 (fast)
     - -
     - 0
     - -
     - -
   * - signoff_12
     - bench, coverage, mutants and gatesim with the new checks, 29 of 30 and 18 of 20 mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - aa_errors_1
     - ECO aa_errors on release 1.0, routed and checked, setup missed in lane 2
     - -1.382
     - -2.089
     - +0.133 at slow (the fast table was not kept)
     - -
     - 0
     - -
     - -
   * - aa_errors_2
     - ECO aa_errors with a repair on placement estimates, setup and hold missed
     - -3.399
     - -5.100
     - -0.016 (fast)
     - -
     - 0
     - -
     - -
   * - aa_errors_3
     - ECO aa_errors with a repair on the global route, setup missed by one endpoint
     - -0.115
     - -0.115
     - +0.033 (fast)
     - -
     - 0
     - -
     - -
   * - aa_errors_4
     - ECO aa_errors routed, checked and judged: release 1.1's chip
     - +0.048 (func, slow)
     - 0
     - +0.055 (fast)
     - -
     - 0
     - -
     - -
   * - signoff_13
     - sign-off of release 1.1's ECO chip (ECO aa_errors 4), SIGNOFF FAIL on fanout, 29 checks passed
     - +0.048 (func, slow)
     - 0
     - +0.055 (fast)
     - -
     - 0
     - -
     - -
   * - scan_enable_1
     - scan_en timed at sign-off in shift and capture on the routed release 1.1 rebuild, hold missed
     - +3.342 (shift, slow, from scan_en)
     - -
     - -1.799 (slow, from scan_en)
     - -
     - -
     - -
     - -
   * - route_9
     - release 1.2 laid out anew, global route with no overflow
     - +0.153 (flow, slow)
     - 0
     - -0.034 (fast)
     - 0
     - -
     - -
     - 70,575 synthesised
   * - rebuild_1
     - release 1.0 rebuilt from a clean clone on a new machine, every stage equal to routing run 8
     - as route_8
     - -
     - -
     - 0
     - -
     - -
     - -
   * - aa_errors_5
     - ECO aa_errors with the fanout fix, on rebuild 1; electrical passes at sign-off
     - +0.048 (func, slow)
     - 0
     - +0.055 (fast)
     - -
     - 0
     - -
     - -
   * - route_10
     - release 1.2's RTL; global route stopped by GRT-0183, rerun without clock non-default rules
     - -0.422 (flow, slow, before the stop)
     - -14.80
     - +0.043 (fast)
     - -
     - -
     - -
     - -
   * - route_11
     - release 1.2 routed with the flow constraints of scan_en mended; extraction before the ECO
     - -0.405 (func, slow)
     - -0.68
     - -0.066 (fast, shift)
     - 0
     - 0
     - -
     - -
   * - signoff_14
     - sign-off of release 1.2's routed chip (routing run 11, the ECO refused), FAIL on slack and one load
     - -0.405 (func, slow)
     - -0.684
     - -0.066 (fast, shift)
     - -
     - -
     - -
     - -
   * - eco_mend
     - the ECO of make final again on routing run 11, slow stages buffered on the routed parasitics; refused for one antenna violation
     - +0.205 (func, slow, after its route)
     - 0
     - +0.072 (fast)
     - -
     - 0
     - -
     - -
   * - search_1
     - lane search on the bit-exact model and the RTL lane: timing votes, quiet symbols, the lock's totals, signal limit 640; every acquisition run passes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - route_12
     - release 1.2 with the search's mend, routed with no violation and no antenna; the ECO accepted on its own extraction
     - +0.101 (func, slow, after the ECO)
     - 0
     - +0.073 (fast)
     - 0
     - 0
     - -
     - -
   * - search_2
     - eight draws of each receiver case at the pads before and after the search's mend, the RTL losing only what its model loses (one of 24,000 at the level before and another after, none clean or 150 kHz off); the align mend and the held estimate then lose none of the 57,600 packets of 48 draws at the pads
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - level_1
     - the one misframed packet of 18,432 at the model document's level, traced on the bit-exact and RTL lanes: the locked offset estimate and a late window, not the noise; with the align mend and the held estimate all 18,432 are received, the smallest decision 45 against -23
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff_16
     - sign-off of routing run 12's chip, OPEN on the two latency goals alone, every other check passing
     - +0.101 (func, slow)
     - 0
     - +0.073 (fast)
     - -
     - 0
     - -
     - -
   * - route_13
     - release 1.2 with the align mend and the held estimate, routed with no violation and no antenna; the ECO's antenna rounds still running
     - +0.150 (global route); -0.347 on the routed base's extraction
     - 0
     - +0.040 (fast, global route)
     - 0
     - 0
     - -
     - 70,781 (synthesis)
   * - search_3
     - the receiver cases at the pads on the carrier-gated search, with the alternation and with the first preamble bit held under the ramp: none of 49,120 packets in 52 draws lost, wrong or late, stamps 236 to 300 cycles with the alternation and 227 to 298 with the first bit held, the lowest after an align judged at its margin
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - search_4
     - the ramp's content in the transmitter and acquisition runs that send it, and the search's offset steps gated on pairs that can measure a carrier against one estimate: ramp-run losses on the bit-exact model from 158 to 12 of 64,640, none in the 21,128 with the alternation, the RTL equal to the model on 29 draws; the 12 stay open
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - search_5
     - the 12 remaining misses of the acquisition runs traced on the model, nine refused the lock one timing move short and three found too late; a candidate mend of the model alone (runs/search_5.patch), not in this tree's model or RTL, loses 1 of 85,768 and none of 64,640 fresh ramp-run packets
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - route_14
     - release 1.2 with the carrier-gated search: no overflow, detailed route to no violation, the ECO met setup on its extraction and its new antenna step left no antenna
     - +0.120 (global route); -0.373 on the routed base's extraction, +0.076 after the ECO
     - 0
     - +0.092 (fast, global route); +0.089 (fast, after the ECO)
     - 0
     - 0
     - -
     - 71,029 (synthesis)
   * - signoff_17
     - sign-off of routing run 14's chip, FAIL on clocks alone (clock-pin slew at typical 282 and 210 ps on two packet-buffer registers against 150), the latency spread pending, DRC and LVS clean
     - +0.076 (func, slow)
     - 0
     - +0.089 (fast)
     - -
     - 0
     - 1,814,743
     - 70,997 (synthesis)
   * - search_6
     - the lock's pending move and the small-change step after a transition in the model and the RTL, every packet judged: acquisition losses on the bit-exact model from 12 to 1 of 92,168, the RTL equal to the model on 31 draws (19,268 packets); at the pads 2 of 61,760 lost, both with the bare carrier under the ramp to one address
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - search_7
     - the acquisition runs' last lost packet (offset_045_first draw 6, packet 301) traced on the model: two transitions on the preamble, then steps on equal address bits decide one address bit wrong before the lock; six model changes tried, four receive it and each loses another packet (the last, a transition within LOCK_PAIR counting two, loses 2 of 71,040 ramp-run packets), so no mend and the model unchanged
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - search_8
     - the bare carrier's two losses in the chip bench's noise draws 0 and 1 traced on the model: noise on the rising carrier moves the timing half a symbol and the estimate about 60 kHz off, and a lock on the preamble's third decision holds both over the address; a new ramp run on 0x8E89BED6 loses 6 and misframes 1 of 17,280, and a mend of the model alone (the pair after a symbol that is no signal is none) receives the two and leaves only the misframe and its four followers
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - route_15
     - release 1.3 with the lock's pending move and the clock-slew step after the tree: no overflow, detailed route to no violation and no antenna after three rounds; the ECO was still running when this row was written
     - +0.122 (global route); -0.206 on the routed base's extraction
     - 0
     - +0.023 (fast, global route); -0.024 (fast, routed base)
     - 0
     - 0
     - -
     - 71,677 (synthesis)
   * - route_16
     - release 1.3 built again (every database to the detailed route equal to routing run 15's) with the ECO's clock-pin slew step: 12 register clock pins over 150 ps at typical on the routed base (pair_data[7] at 205 ps), two buffers at the pair registers, none over after the ECO (128 ps at most); ECO route with two antenna rounds, no antenna
     - +0.147 (slow, ECO chip's extraction)
     - 0
     - +0.089 (fast, ECO chip's extraction)
     - 0
     - 0
     - -
     - 71,677 (synthesis)
   * - signoff_18
     - sign-off of routing run 16's chip, SIGNOFF OPEN: every check passes, clock-pin slew at typical 128 ps at most against 150 (pair_data[4]), DRC and LVS clean, the latency spread the open goal
     - +0.147 (func, slow)
     - 0
     - +0.089 (fast)
     - -
     - 0
     - 1,817,680
     - 71,645 (synthesis)
   * - search_9
     - the search mended in the model and the RTL (small changes step only with a timing move pending, a quiet symbol keeps -1024, a transition within LOCK_PAIR counts two after four signal decisions, a match only after 32): new runs at 150 kHz at index 0.45 or 0.55 and with the pair addresses lost 4 of 64,000 and 2 of 92,160 on release 1.3; mended, every packet of the 311,928 of every run received, the RTL equal to the model on 39 draws
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - route_17
     - release 1.4 (the mended search): no overflow, detailed route to no violation and no antenna after two rounds; the ECO's clock-pin slew step found no pin over 130 ps at typical (107 ps at most) and mended none; the ECO's repair and route with two antenna rounds, no antenna
     - +0.149 (slow, ECO chip's extraction); +0.134 (global route)
     - 0
     - +0.092 (fast, ECO chip's extraction)
     - 0
     - 0
     - -
     - -
   * - search_10
     - the chip bench's receiver draws at the pads on release 1.4, the 60 draws of run record search 6: all 61,760 packets received, with the two that release 1.3 lost (bare carrier, 0x8E89BED6); latency 227 to 300 cycles
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - signoff_19
     - sign-off of routing run 17's chip (release 1.4), SIGNOFF OPEN: every check of the sign-off run passes, clock-pin slew at typical 105 ps at most (pair_data[18]), DRC and LVS clean, the latency spread the open goal; the project's power check fails on current density, one VSS Metal1 rail under eight clock buffers at 117.6% of its bar
     - +0.149 (func, slow)
     - 0
     - +0.092 (fast)
     - -
     - 0
     - 1,821,900
     - 71,830 (synthesis)
   * - power_probe_1
     - a copy of routing run 17's chip with the four upper-row clock buffers on the failing VSS rail moved one row up, not legalised or routed: the project's power check passes, worst VSS rail 71.9% of the bar (was 117.6%), VDD 77.4%
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - search_11
     - the search mended for packets 150 kHz off lost at their start (a transition within LOCK_PAIR settles the estimate; a settled estimate steps only on transitions, and its search locks on the next such transition): new edge runs at exactly 150 kHz with the first bit held, 100,000 packets at each modulation index; release 1.4's model lost 10 of 12,000 in the pair runs with 0x67363363 and 0x398CC323; mended, all 611,928 packets of every run received, the RTL equal to the model on 47 draws
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - route_18
     - release 1.5 with the rail current step after the tree (no stretch over 80% of the bar, no cell moved): no overflow, detailed route at 14 threads to no violation and no antenna after two rounds; the ECO was running when the record was written
     - -0.055 (global route)
     - -0.12
     - +0.093 (fast, global route)
     - 0
     - -
     - -
     - -
   * - search_12
     - the chip bench's receiver draws at the pads on release 1.5, the 60 draws of run record search 6: all 61,760 packets received; latency 227 to 300 cycles
     - -
     - -
     - -
     - -
     - -
     - -
     - -
