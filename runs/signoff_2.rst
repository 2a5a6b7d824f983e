Sign-off run 2: the frozen RTL's routed chip, without the decks
================================================================

On the database of routing run 3, before its seal ring and fill were done,
``signoff run`` ran every check except the bench, coverage, mutants and
gatesim (which passed at RTL freeze and on the first routed chip), drc, lvs
and record, so that the timing of the frozen RTL could be read within the
session. The whole run that ``make signoff`` starts had not begun when this
record was written.

Passed: size, placement, structure, equiv, crossings, rtl (every register
of the frozen RTL paired and proved), grid, parasitics, corners, macros,
power (216.7 mW), exceptions, constrained, sdc and ir (1.263%, 15.2 mV,
with all twelve supply pads feeding) and routing: the router's checker found
no marker, no open or short, and no signal above Metal5, the pad ports now
lying on the pad cells' Metal5 strips. Its only item failed on the pending
row for the top layer, which no longer fails and was removed. The clock-pin
slew, which failed on
the first routed chip, passed (worst 131 ps at typical).

=========== ====================================================================
check       miss
=========== ====================================================================
slack       setup func slow -1.637 ns, ``u_core/bist_bus[13]`` into the lane 0
            context SRAM collar's compare pipeline, 187 endpoints, TNS -64.4 ns;
            setup bist slow -1.152 ns inside lane 1
slack       recovery func and bist slow -1.189 ns, the core reset into lane 1's
            CORDIC flops, 75 endpoints; shift -0.807 ns from ``core_rst_n``
slack       hold func fast -0.082 ns, 19 endpoints on scan inputs in the odd
            twiddle; typical -0.024 ns
slack       hold shift slow -0.841 ns (``ring_cs_n`` into the ring's shift
            register), fast -0.619 ns (``adc_data[0]`` into the ADC capture
            flops), and the same in capture
clocks      port skew in shift and capture at slow: 1.471 ns against 1.2 ns on
            12 of 75 ADC capture flops
electrical  slew up to 2.20 ns against 0.60 ns at the SRAM BIST address pins
            (334 pins at slow), and load up to 827 fF on fanout nets
antenna     one net into lane 1's context collar on Metal3 (ratio 381.8)
=========== ====================================================================

The reset, BIST and SRAM-collar paths were repaired only on placement
parasitics, because routing run 3 has no repair on global-route parasitics.
They are long nets across the die, and they lead the next work: an ECO with
repair_design and setup and hold repair on the routed database.

================ ============== ==============
figure           value          source
================ ============== ==============
core             1968.96 x      placement
                 2037.42 um
die              2700 x 2770 um placement
placed cells     87,154         placement
cell area        1,806,128 um²  placement
utilisation      62.3% routed   placement
                 (53% at global
                 placement)
wire             6.23 m         routing run 3
================ ============== ==============

.. image:: route_3.png
   :width: 400
