Sign-off run 7: routing run 6, wire RC fitted to the extraction
===============================================================

``make signoff`` built routing run 6 in a clean clone (the build of commit
47d8143, see that record) and started ``signoff run
signoff/blerx_chip.toml --record`` on it, which ended in SIGNOFF FAIL:
24 checks passed, clocks failed only on its stale pending row, and drc,
slack and electrical are open. Its figures are in runs/signoff.csv. The
project's checks that ``make signoff`` runs after it (power, views) were
still running when this record was written. The scan shift simulation,
the four-state reset simulation, the floorplan check, the pinout check and
the BIST simulation were run by hand on the same chip while the DRC ran,
with the recipe's commands (the BIST one into a work folder of its own).

=============================== ============================ ============================
item                            sign-off run 6 (routing      this run (routing run 6)
                                run 5, platform RC)
=============================== ============================ ============================
structure, crossings,           pass                         pass
constrained, equiv, rtl,
gatesim, power, ir
setup, func and bist, slow      -1.177 ns, 151 endpoints     -0.616 ns, 24 endpoints
                                (TNS -41.5 ns)               (TNS -2.81 ns)
hold, fast                      -0.066 ns (shift, capture)   -0.0002 ns (every mode, 1
                                                             endpoint)
clock-pin slew, typical         260 ps on 7 pins             pass (every item)
slew misses, slow               213 pins (worst 3.41 ns)     2 pins (worst 2.551 ns)
load misses, slow               123 pins (worst 480 fF)      2 pins (worst 326.8 fF)
fanout misses                   22 pins                      2 pins
routing, antenna, LVS, grid,    pass                         pass
macros, parasitics, corners,
bench, coverage, mutants
DRC                             not run (stopped)            2 markers of TM1.b
                                                             (TopMetal1 space 1.64 um);
                                                             density, slits and the rest
                                                             clean
power (workload, typical)       pass, not read               211.6 mW, 100% of pins
                                                             annotated
static drop at peak             pass, not read               VDD 0.613% (7.36 mV), VSS
                                                             0.607% (7.29 mV)
scan shift simulation           not run                      pass, 8 chains of 1,904 to
                                                             1,905 flops
four-state reset simulation     not run                      pass
floorplan check, pinout check   not run                      pass, 64 pads
BIST on the routed netlist      not run                      pass, all twelve clean, a
                                                             stuck cell in L1B found alone
=============================== ============================ ============================

``make power`` then passed inside the same ``make signoff``: at 1.25 times
peak the drop is 9.21 mV on VDD and 8.66 mV on VSS against 24 mV, and the
current-density check passes with a VDD Metal1 rail at 61% of its limit as
the worst item. The views were still being built when this was written.

The ``clocks`` item is reported FAIL only because its pending row, written
for routing run 5, found nothing to excuse; the row is removed.

What is left:

- DRC: two TM1.b markers at x = 1,901.5 um, y = 351.9 and 2,411.3 um, on
  the south and north edges where the VSS pads' TopMetal1 stub stripes
  meet the ring; their cause is not yet read. Density (with the Metal2
  fill) and the slit rule are clean, and 801 markers where a bond pad meets
  its I/O cell lie inside the kit's black boxes and are not counted.
- Setup: the page queue's ``read_high[1]`` into ``head_page[2]`` through an
  ``sg13g2_nor2_1`` driving 122 fF, then ``a22oi_1``, ``nand4_1``,
  ``nor4_1`` and ``nand4_1`` each at about 1 ns of slew, 24 endpoints.
  Global routing had estimated -0.294 ns there; these nets carry more
  coupling than the fit's average. Upsizing is the repair, which the ECO
  does on the extracted parasitics (ECO 3).
- Hold: one scan input of a lane queue, 0.2 ps short.
- Electrical: two slew pins 44 ps over in the transform, two outputs 27
  and 4 fF over, a repair buffer in delay line 0 with 21 loads and the ADC
  test clock mux with 14.
