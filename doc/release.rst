Release
=======

No release has been made. Release 1.0 is to be the commit whose
``make signoff`` from a clean checkout gives SIGNOFF PASS, with the
project's checks passing, or whose remaining misses stand in
``signoff/pending`` after three well-founded attempts each.

The latest candidate is routing run 6, the build of commit 47d8143 by
``make signoff`` from a clean clone, judged by sign-off run 7 (runs/). It is
not released: sign-off run 7 ended in SIGNOFF FAIL with setup, hold,
electrical and DRC open. The open clock gate of
routing run 4, which made that chip lose channel 13, is fixed and was seen
fixed on routing runs 5 and 6 (structure, equivalence, the gate-level bench,
power and drop all pass).

The items still open are those of ``signoff/pending``, each with its figure
and cause:

- setup at slow, -0.616 ns on 24 endpoints of the packet buffer's page
  queue, and hold at fast, -0.0002 ns on one scan input;
- slew on two pins, capacitance on two and fanout on two;
- DRC: two TopMetal1 spacing markers (TM1.b) at the VSS pad stubs.

The ECO on the routed chip (``make eco``, ECO 3) estimates setup at
-0.206 ns and hold met with no class worse; its route step had not
finished, so it is not part of ``make final``. ``make power`` of routing
run 6 passed (drop 9.21 mV on VDD and 8.66 mV on VSS at 1.25 times peak);
its views were still being built when it was recorded.

``signoff run signoff/blerx_chip.toml --release`` was not run, since
nothing may be open for it to pass.
