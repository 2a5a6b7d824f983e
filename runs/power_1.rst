Power run 1: drop and current density on the first routed chip
================================================================

The sign-off power and drop checks ran alone (``--only power,ir``) on the
database of routing run 1.

=========================== ================== ===================
figure                      one pad a net      six pads a net
=========================== ================== ===================
power (typical, workload)   212.97 mW          212.97 mW
drop on VDD                 3.20% (38.4 mV)    1.26% (15.2 mV),
                                               both nets
drop on VSS                 2.59% (31.1 mV)
ir check                    fail               pass
=========================== ================== ===================

The power splits into 73.6 mW of clock, 47.7 mW in the macros and 14.2 mW
in the pads, against the plan's 150 mW. The analysis fed each supply net at
one pin only:

.. code-block:: text

   note: static, with ideal supplies: VSS over its 1 pin shapes on TopMetal2, at pads; VDD over its 1 pin shapes on TopMetal2, at pads

The pad ring gives each supply port a pin on one of its six bond pads. The
flow now adds a port pin on every other bond pad of the same supply
(``flow/supply_pins.tcl``, 16 pins on this database), and the second run, on
a scratch copy with those pins, fed both nets at six pads and passed.

The current-density script (``scripts/current_density.py``) read that run's
current files at 1.25 times the analysed power. It took 49 s and failed on
87 Metal1 rail segments, worst 0.939 mA/um against 0.700 mA/um (VDD, at x
2300.8 to 2332.0 um, y 1852.2 um). Every strap, ring segment, via and pad
connection was within its limit. The worst of them were TopMetal2 at 22.6%
of its limit, TopMetal1 at 22.1%, TopVia2 at 13.5% and a supply pad at 9.0%.

Of the 87 rail segments, 75 lie within 110 um of the core ring on the west
and east sides and the other 12 within 230 um of it, on three rows. On one
of them (VDD, y 1368.36 um) the analysis carries 0.249 mA
from the ring to a single node at x 408.5 um and 0.3 uA beyond it, while the
three cells on that rail piece draw 0.018 mA by the power report. The
analysis therefore puts the current of many cells onto that node, and the
rail figures are not the rails' real currents. The links inside each cell's
own supply pin are listed by the script and not judged, since they are the
library's metal.

The script was also run on the one-pad analysis, where it failed on 2,598
items, and on a scratch copy of that database with one VDD TopMetal2 strap
narrowed to 2 um. It then failed on that strap in addition, at 16.86 mA/um
against 11.2 mA/um, and on nothing else new.
