Sign-off run 1: the whole run on the first routed chip
======================================================

``signoff run`` ran every check on the database and GDS of routing run 1
(RTL of commit 0250a68, synthesis before the register names were kept, one
supply pin a net), with the sign-off configuration of this commit apart from
the file paths. It took 50 minutes, most of it in drc (2,988 s) and lvs
(2,289 s), and gave a complete report in every mode (func, bist, shift and
capture) at the slow, typical and fast corners.

.. code-block:: text

   SIGNOFF FAIL blerx_chip (not signed off): 20 passed; failed: rtl, ir, drc,
   slack, clocks, electrical, record; open: routing, antenna, goals

Passed: lock, design, size, placement, structure, bench (17 of 17), grid,
equiv, parasitics, corners, crossings, coverage, macros, exceptions,
constrained, sdc, gatesim (24 of 24), mutants, power (212.97 mW) and lvs
(24 of 24, the kit's macros and pads as black boxes). The misses, with what
followed:

=========== ============================================ ==========================================
check       miss                                         since
=========== ============================================ ==========================================
slack       setup func and bist, slow: -1.390 ns,        open: the next work (see below)
            ``u_core/_5204_/Q`` to
            ``u_core/u_filter/u_dl0/_347_/D``, 73
            endpoints, TNS -22.8 ns
slack       hold func and bist: -0.074 ns fast (86       open
            endpoints, scan inputs in the filter),
            -0.030 ns typical (7)
slack       hold shift and capture: -0.965 ns slow,      open
            -0.662 ns fast, ``adc_data[2]`` to the ADC
            write flops (23 to 130 endpoints)
clocks      clock-pin slew at typical 275.7 ps against   open
            150 ps on 6 pins in the packet buffer's
            SRAM wrapper
clocks      port skew in shift and capture at slow:      open
            1.424 ns against 1.2 ns, ADC capture flops
electrical  13 output pads' outside pins over their      listed under ``[[timing.macro_pin]]``
            Liberty slew and capacitance under the       with the reason
            10 pF board load
electrical  slew up to 3.71 ns against 2.51 ns on        open
            about 210 pins at slow, nets into the SRAM
            wrappers' BIST and control logic
ir          3.20% (VDD) and 2.59% (VSS) against 1.6%,    every supply bond pad gets a pin; 1.26%
            fed at one pad a net                         on a copy (power run 1)
drc         density only: GFil.g, M2.j and 52 windows    own fill; two markers left on a copy
            of MnFil.h on Metal2 to Metal5               (fill run 1)
rtl         5,678 registers differ (synthesis before     synthesis keeps names and constant
            the register names were kept)                flops; rtl passes on the new netlist
routing     44 ports on TopMetal2                        ports on the pad cells' Metal5 strip
antenna     2 nets on Metal3 (ratio 358 and 307)         three rounds of repair after routing
goals       latency spread 36 cycles against 1           open, in ``signoff/pending``
record      no row in ``runs/signoff.csv``               ``make signoff`` runs with ``--record``
=========== ============================================ ==========================================

Apart from density, the kit's DRC deck (main and extra rules) found nothing
in the GDS. The worst setup path runs from a core register into the filter's
delay-line wrapper and its SRAM, and the worst shift-mode hold is the ADC
capture flops, which take ``core_clk`` through the clock mux in test mode
while ``adc_data`` arrives with no delay. The flow's constraints do not give
that path a hold check in shift mode, so no delay was added for it.
