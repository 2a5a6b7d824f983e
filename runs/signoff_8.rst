Sign-off run 8: routing run 7
=============================

``make signoff`` built routing run 7 in a clean clone (the build of commit
8f74114, see that record) and ran ``signoff run signoff/blerx_chip.toml
--record`` on it, then the project's checks. The run ended in SIGNOFF FAIL:
24 checks passed, slack and electrical are open, drc failed only on its
pending row (nothing failed under it, so the row is removed), and mutants
failed with an error of the run rather than of the design (below). Its
figures are in runs/signoff.csv. Every project check after it passed, and
the views were built.

=============================== ============================ ============================
item                            sign-off run 7 (routing      this run (routing run 7)
                                run 6)
=============================== ============================ ============================
structure, crossings,           pass                         pass
constrained, clocks, equiv,
rtl, gatesim, power, ir
setup, func and bist, slow      -0.616 ns, 24 endpoints      -0.185 ns, 5 endpoints
                                (TNS -2.81 ns)               (TNS -0.45 ns)
hold                            -0.0002 ns at fast (1        met, +0.026 ns at fast
                                endpoint)
slew misses                     2 pins at slow (worst        1 pin at fast (0.386 ns
                                2.551 ns)                    against 0.38)
load misses, slow               2 pins (worst 326.8 fF)      2 pins (320.2 fF against 300,
                                                             66.5 fF against 64)
fanout misses                   2 pins                       none
routing, antenna, LVS, grid,    pass                         pass
macros, parasitics, corners,
bench, coverage
DRC                             2 markers of TM1.b           clean (density, slits and
                                                             the rest); 801 markers where
                                                             a bond pad meets its I/O
                                                             cell are inside the kit's
                                                             black boxes and not counted
mutants                         pass                         error in the run; pass when
                                                             run again alone
power (workload, typical)       211.6 mW                     211.6 mW, 100% of 291,764
                                                             pins annotated
static drop at peak             VDD 0.613%, VSS 0.607%       VDD 0.623% (7.47 mV), VSS
                                                             0.608% (7.29 mV)
drop at 1.25 times peak         VDD 9.21 mV, VSS 8.66 mV     VDD 9.32 mV, VSS 8.80 mV
(``make power``)
current density (``make         pass, worst 61% (VDD Metal1  pass, worst 74% of the bar
power``)                        rail)                        (VDD Metal1 rail, 0.518
                                                             against 0.700 mA/um)
scan shift simulation           pass (by hand)               pass, 8 chains of 1,904 to
                                                             1,905 flops
four-state reset simulation,    pass (by hand)               pass
floorplan check, pinout check
BIST on the routed netlist      pass (by hand)               pass, all twelve clean, a
                                                             stuck cell in L1B found alone
views                           built                        built (GDS, LEF, netlists,
                                                             Liberty and SPEF of three
                                                             corners, SDC of four modes)
=============================== ============================ ============================

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 418 s
           error run: run test=hold of blerx_tb passed once and then did not; see build/signoff/full/mutants/bench0/test=hold.again.log
   OPEN  electrical   29 of 37 items passed, 500 s
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core/aa_crc_init[40]$_DFF_PN0_/Q 320.2 fF (at most 300), u_core/u_lane0/u_context_high/u_macro/A_DOUT[62] 66.46 fF (at most 64)
           fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_core/u_transform/u_pp0/u_macro/A_BM[5] 0.3857 ns (at most 0.38)
   OPEN  slack        76 of 78 items passed, 513 s
           fail setup/func/slow_1p08V_125C: -0.18475 ns (at least 0), u_core/u_buffer/u_page_queue/read_high[4]$_DFF_PN0_/Q to u_core/u_buffer/u_page_queue/head_page[1]$_DFF_P_/D; 5 of 32646 endpoints miss, by 0.4505 ns in all
   FAIL  drc          3 of 4 items passed, 5056 s
           fail pending/*: nothing fails under the pending row blerx_chip:drc: remove the row
   SIGNOFF FAIL blerx_chip (not signed off): 24 passed; failed: mutants, drc; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The mutants error: the bench run of mutant 150 with ``test=hold`` passed
(its log ends in BENCH PASS) and its repeat, which the check runs to see
that a run is repeatable, left an empty log one minute later. At that time
the machine ran, beside this sign-off run, a second sign-off run (on ECO 3)
that the kernel stopped for lack of memory four minutes later, and an ECO
repair. ``signoff run signoff/blerx_chip.toml --only mutants`` on the same
chip, with the machine less loaded, passed (1 of 1, the survivors 4, 11, 93,
103 and 106 as before). The item is therefore not counted here as a defect
of the bench, but it did fail in this run, and a clean ``make signoff``
has to show it passing.

What is left:

- Setup: the page queue's 128-way read again (``read_high[4]`` into
  ``head_page[1]``), 5 endpoints, -0.185 ns at the sign-off extraction. The
  flow's global-route estimate was +0.114 ns and its own extraction at the
  kit's nominal capacitance +0.306 ns; the slow corner's capacitance scale
  of 1.12 takes the rest.
- Load: ``aa_crc_init[40]`` drives 320 fF, and lane 0's upper context SRAM
  drives 66.5 fF from ``A_DOUT[62]`` against the SRAM's 64 fF. Both were
  under their limits in the flow's estimate with the 20% margin.
- Slew at fast: eight byte-mask pins of the transform's ping-pong SRAM 0
  are held high by one tie cell at x = 824 um, under the macro's lower
  edge: ``A_BM[5]`` at x = 503 um and ``A_BM[53]`` to ``A_BM[59]`` at 1,096
  to 1,163 um, a net 660 um wide. repair_design does not repair tie nets,
  and the SRAM's fast view allows 0.38 ns.

The ECO on this chip (ECO 4) repairs all three classes in its estimate.
