Sign-off run 3: the whole ``make signoff`` on the frozen RTL's release build
============================================================================

``make signoff`` in a clean clone (commit d94cc51, whose flow is that of
commit 0e06340) rebuilt the chip to GDS with seal ring and fill (routing run
3), ran the whole ``signoff run`` with ``--record``, and then the project's
own checks. The run's figures are in ``runs/signoff.csv``. The whole sign-off
took 87 minutes, set by the DRC decks (5,241 s) beside which the other
checks ran. The make target failed, as it
must while checks are open.

Result: SIGNOFF OPEN, 22 checks passed, open antenna, drc, slack, clocks,
electrical and goals. Passed: design, size, placement, bench (17 of 17),
structure, equiv, grid, parasitics, corners, crossings, constrained,
exceptions, sdc, coverage, macros, gatesim (24 of 24), mutants, power
(216.7 mW), rtl, ir, routing and lvs (24 of 24 items). The checks lock,
frozen, rebuilt, levels, faults and record do not apply to this run.

=========== ====================================================================
check       miss
=========== ====================================================================
slack       setup func slow -1.637 ns (``u_core/bist_bus[13]`` into the lane 0
            context collar's compare pipeline, 187 endpoints, TNS -64.35 ns);
            setup bist slow -1.152 ns (lane 1, 175 endpoints)
slack       recovery func and bist slow -1.189 ns (core reset into lane 1's
            CORDIC, 75 endpoints); recovery shift slow -0.807 ns from
            ``core_rst_n``
slack       hold func fast -0.082 ns (19 endpoints, scan inputs of the odd
            twiddle), typical -0.024 ns
slack       hold shift slow -0.841 ns (``ring_cs_n`` into the ring's shift
            register), fast -0.619 ns (``adc_data[0]`` into the ADC capture
            flops, 70 endpoints); the same in capture
clocks      port skew shift and capture slow 1.471 ns against 1.2 ns, 12 of 75
            ADC capture flops (``fall_sample[6]`` clocked at 4.473 ns against a
            mean of 3.002 ns)
electrical  slew at slow up to 2.202 ns against 0.595 ns at
            ``u_lane1/u_context_high/u_macro/A_BIST_ADDR[0]``, 334 pins; load
            up to 826.6 fF against 600 fF, 108 pins
antenna     ``u_core/net28529`` on Metal3, ratio 381.8 against 200
drc         M2Fil.h only: three 800 um windows of Metal2 under 25% coverage
            (24.1% to 24.9%), centred at (800, 1200), (800, 1600) and
            (1200, 1200); the Activ, GatPoly and other metal density rules
            pass after the own fill
goals       latency spread 36 cycles against 1
=========== ====================================================================

The project's checks after it:

=================== ======== ====================================================
check               result   figure
=================== ======== ====================================================
scan shift          pass     8 chains, 3,864 cycles, no bit error
four-state reset    pass     no control output unknown after reset
floorplan           pass     53.06% logic utilisation, 64 pads, 15,061 scan flops
current density     fail     3,277 Metal1 items over 0.7 mA/um (worst 1.820 on a
                             decap cell's pin), straps, vias and pads within
                             their limits
=================== ======== ====================================================

The Metal1 figures of the current-density script rose from 87 items to
3,277 once decap cells filled the row gaps. A probe of the worst item read
the analysis' own files. The drop analysis joins every rectangle of a cell's
supply pin to one node, and a ``sg13g2_decap_8`` pin has three fingers
beside its rail, so 2.8 um of each 3.36 um cell is shorted and the rail's
current shows only in the gaps between cells. The worst gap carries
0.379 mA, fed from the rail's west end through four Via1 rows carrying
0.384 mA together, while the 59 cells on that rail between x = 340 and
470 um draw 7.7 uA. The script also divides by the 0.26 um pin finger
instead of the 0.44 um rail, a factor of 1.7. The figures are therefore not
the rails' currents, and a rail check from the feeds' voltages and the
cells' currents is drafted but not finished. The item stays open.

Excerpt of the run's summary::

    OPEN  antenna      0 of 1 items passed, 80 s
    OPEN  electrical   13 of 37 items passed, 205 s
    OPEN  slack        62 of 78 items passed, 240 s
    OPEN  clocks       30 of 32 items passed, 290 s
    PASS  lvs          24 of 24 items passed, 2178 s
    OPEN  drc          3 of 4 items passed, 5241 s
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN blerx_chip (not signed off): 22 passed; open: antenna, drc,
    slack, clocks, electrical, goals; not applicable: lock, frozen, rebuilt,
    levels, faults, record

The layout is that of routing run 3.

.. image:: route_3.png
   :width: 400
