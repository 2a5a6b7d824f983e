Release
=======

No release has been made. Release 1.0 is to be the commit whose
``make signoff`` from a clean checkout gives SIGNOFF PASS, with the
project's checks passing, or whose remaining misses stand in
``signoff/pending`` after three well-founded attempts each.

The latest candidate is routing run 7, the build of commit 8f74114 by
``make signoff`` from a clean clone, judged by sign-off run 8 (runs/). It is
not released: sign-off run 8 ended in SIGNOFF FAIL with setup and three
electrical pins open, and its mutants check failed on a repeat bench run
that left an empty log while the machine was overloaded (the check passed
when run again alone on the same chip). DRC is clean, hold and fanout are
met, and every project check of that ``make signoff`` passed: the scan
shift and reset simulations, the floorplan and pinout checks, ``make
power`` (drop 9.32 mV on VDD and 8.80 mV on VSS at 1.25 times peak, current
density within its bar), the BIST on the routed netlist and the views.

The items still open are those of ``signoff/pending``, each with its figure
and cause:

- setup at slow, -0.185 ns on 5 endpoints of the packet buffer's page
  queue;
- capacitance on two pins at slow (a CRC table flop at 320.2 fF, an SRAM
  output at 66.5 fF) and slew on one SRAM byte-mask pin at fast (0.386 ns
  against 0.38, on a long tie net).

The ECO on the routed chip (``make eco``, ECO 4), routed and extracted
again, meets setup (+0.048 ns) and clears those three pins with no class
worse, but another SRAM output came out at 68.3 fF against its 64 fF. Its
sign-off run passed slack, LVS and the gate-level bench and left that pin
in electrical; eight of its nine DRC decks had ended clean and the last was running when this was written. The ECO is not part of ``make
final``.
Setup in the page queue has now had three attempts (the flow's repair at
global route in routing run 6, ECO 3, and the repair after the routed hold
buffers with a margin in routing run 7); the ECO's fourth is under way.

``signoff run signoff/blerx_chip.toml --release`` was not run, since
nothing may be open for it to pass.
