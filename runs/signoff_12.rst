Sign-off run 12: bench and mutants with the restart and the slow host
=====================================================================

Two partial runs of the command checked the bench after two new checks:
the restart at the end of reset_core (a core reset over a delay line of
stale noise, then the generated restart case with all 40 packets judged)
and the hold run's slow host (pages read out one at a time after plays with
lanes off). ``make bench`` ran ``signoff run signoff/blerx_chip.toml --only
lock,design,bench,coverage,mutants`` on commit d59c1e7, and ``--only
gatesim`` ran on the release build's netlists with the checkout at commit
975eee7, whose bench is the same.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 185 s
           note: survivor 4 (all): rtl/lane_cordic.sv:48: u_core.u_lane1.u_cordic.even_x[3] inverted (Yosys's $aldff, pin Q, bit 3 of 4)
           note: survivor 103 (control): rtl/demod_lane.sv:147: u_core.u_lane2.input_valid stuck at 0
           note: survivor 106 (control): rtl/ring_request.sv:41: u_core.u_ring.u_request.acknowledge_toggle is never reset
   figures: bench_latency_cycles=115 bench_latency_spread=0 bench_workload_packets=40 bench_workload_cycles=41885

   PASS  gatesim      24 of 24 items passed, 220 s

The draw is the same as in sign-off runs 10 and 11. Two survivors are now
caught:

========================================== ================ ================
mutant                                     runs 10 and 11   this run
========================================== ================ ================
11, filter read stage 1, DL0 age bit 0     survived         caught by
inverted                                                    reset_core
93, packet buffer decision stage loads     survived         caught by hold
every cycle
all modules                                28 of 30         29 of 30
control logic                              17 of 20         18 of 20
========================================== ================ ================

The hold run's slow host truncated 29 of 40 packets in each of its two
paced plays (74 and 69 pulses of ``out_hold``), and the restart case gave a
latency of 116 cycles on all 40 packets. The bench figures equal
runs/signoff.csv. Every run also passed at gate level, on the synthesised
and the final netlist with three seeds and all-ones start values.

Mutants 4, 103 and 106 still survive. The verification document, section
Results, gives for each the reason that it changes nothing at the pins
and the simulations behind it. The chip was not built again for this run,
and no other check was run on the new bench.
