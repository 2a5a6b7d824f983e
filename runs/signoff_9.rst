Sign-off run 9: the ECO chip of routing run 7 (ECO 5)
=====================================================

``make signoff`` of commit 409bb32 in routing run 7's build folder (see
runs/eco_5.rst for why the stages up to routing were not redone) ran
``signoff run signoff/blerx_chip.toml --record`` on the ECO chip, then the
project's checks. It started at 09:53 and ended at 13:39.

The run ended in SIGNOFF FAIL with 26 checks passing. slack and electrical
failed only on their pending rows: every item under them passed, and the
tool asks for the rows to be removed, which commit 3786c87 did.

.. code-block:: text

   FAIL  electrical   37 of 38 items passed, 342 s
           fail pending/*: nothing fails under the pending row blerx_chip:electrical: remove the row
   FAIL  slack        78 of 79 items passed, 416 s
           fail pending/*: nothing fails under the pending row blerx_chip:slack: remove the row
   PASS  mutants      2 of 2 items passed, 989 s
   PASS  lvs          24 of 24 items passed, 2696 s
   PASS  drc          3 of 3 items passed, 6031 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL blerx_chip (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

=============================== ============================ ============================
item                            sign-off run 8 (routing      this run (ECO 5 on routing
                                run 7)                       run 7)
=============================== ============================ ============================
setup, func and bist, slow      -0.185 ns, 5 endpoints       +0.048 ns (read_high[4] into
                                (TNS -0.45 ns)               head_page[3] of the page
                                                             queue)
hold                            +0.026 ns at fast            +0.090 ns
recovery, slow                  met                          +0.549 ns
slew misses                     1 pin at fast (0.386 ns      none
                                against 0.38)
load misses                     2 pins at slow (320.2 fF,    none (the pads' pins into
                                66.5 fF)                     the board are held to their
                                                             tables)
fanout misses                   none                         none (8 at most)
DRC                             clean                        clean; 801 markers where a
                                                             bond pad meets its I/O cell
                                                             lie inside the kit's black
                                                             boxes and are not counted
LVS, routing, antenna, ir,      pass                         pass
grid, macros, equiv, rtl,
gatesim, crossings, clocks
mutants                         error in the run; pass when  pass (survivors 4, 11, 93,
                                run again alone              103 and 106, as before)
wire length                     5.572 m                      5.577 m
power (workload, typical)       211.6 mW                     211.7 mW
=============================== ============================ ============================

The project's checks after it all passed on the ECO chip: the scan shift
simulation (8 chains, 0 bit errors), the four-state reset simulation, the
floorplan check, power integrity (VDD 9.32 mV, VSS 8.81 mV at 1.25 times
peak against 24 mV; current density at most 72.4% of its bar, 70% of the
LEF limit, on a VDD Metal1 rail, no item over), the pinout check, the memory BIST on the
ECO chip's netlist (every macro passes clean, and only L1B fails with its
stuck cell) and the views. The make target ended with an error only because
the sign-off run had failed.

Its figures were not committed to runs/signoff.csv, which comes from the
clean build of the same commit (routing run 8, sign-off run 10).

The layout picture of this chip is runs/route_8.png: routing run 8's
picture came out byte for byte the same.

.. image:: route_8.png
   :width: 400
