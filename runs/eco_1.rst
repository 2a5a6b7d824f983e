ECO run 1: repair on the routed release chip
============================================

``flow/eco.tcl`` ran on a copy of the release build's routed database
(routing run 3). It read the
stock final report's SPEF for both corners and repaired in the flow's
constraints, then hold in the shift and capture modes read over them. Then
it placed the new and resized cells with every other cell locked, destroyed
the wires of the touched nets and routed again with up to three rounds of
antenna repair. It used 8 threads. The same stage, run once inside
``make final`` for sign-off run 4, printed the same repair, routing and
antenna counts line for line. It has since been taken out of ``make final``
and stays as ``make eco``.

================================= ===============================================
step                              result
================================= ===============================================
before, both corners loaded       setup slow -0.990 ns, hold fast -0.098 ns, 228
                                  slew and 87 load misses
repair_design                     95 buffers on 166 nets, 9 cells resized; 47 slew
                                  and 78 load misses left in the repair's view
repair_timing setup               24 cells sized up, pins swapped on 29; setup slow
                                  +0.056 ns
repair_timing hold                143 hold buffers on 184 endpoints; hold fast
                                  +0.051 ns
hold in shift and capture         no miss found
cells added or resized            271; wires of 327 nets destroyed, 64,083 of
                                  64,345 decap cells put back
first detailed route              18 min 40 s, 6,193 violations to 0 in 7 passes
antenna repair                    36, 7 and 2 nets; 73, 15 and 2 diodes; 0 left
                                  after the third round (router's check)
whole stage                       76 minutes, wire 6.249 m
================================= ===============================================

The stage reads the SPEF once, and the nets that the repair splits or
creates have no parasitics in its view. Sign-off run 4 timed the result of
the same stage in ``make final``: recovery and func hold improved, but
``repair_design`` had put single ``sg13g2_buf_1`` cells on BIST bus nets
that reach SRAM collars across the die. ``fanout37468`` drives 12 pins from
x = 800 to 1843 um, which routed at 739.6 fF and 4.6 ns of slew, and setup
fell to -5.760 ns. Placement estimates under the SPEF are refused
(EST-0104), so the stage needs another way to see the new nets' wires
before it can be part of ``make final``.

A session in shift mode alone (both corners, the result's extracted SPEF)
found 62 hold misses on the tester inputs: -0.858 ns at slow from
``ring_cs_n`` into the ring's shift register and -0.614 ns at fast from
``adc_data[0]`` into the ADC capture flops. Reading the shift mode's
constraints over the flow's keeps the flow's cuts of those ports towards
``core_clk`` (written because the flow leaves ``test_mode`` free), so the
stage's hold rounds in shift and capture did not see them. In that session
alone, ``repair_timing -hold`` put 21 buffers in and left hold at
+0.169 ns slow and +0.050 ns fast, with shift setup unchanged at +0.766 ns.
That repair was not routed. An earlier check session extracted parasitics
without reading them back, so its figures are not counted here.

The first trial of the stage, in an earlier session, ran a full global route
before the incremental one and timed in the same session. Its detailed route
read back 943,448 violations and was stopped. This version starts the
incremental global route on the routed database's own guides and times on
the SPEF from the stock final report.
