Search 12: the chip bench's receiver draws at the pads on release 1.5
=====================================================================

The 60 draws of run record search 10 (those of search 6) ran on the RTL and
lane model of commit fb75e7a, whose search is that of release 1.5 (run
record search 11). Every packet was received.

``scripts/receiver_draws.py`` wrote each draw, ran the bit-exact lane
model on the chip's bins and the chip bench on its ADC words. A draw passes
when the bench receives every packet whole, with CRC good, its stamp within
the window and its decision on its model's bin set:

=================================== ====== ======== ==== ======================
draws                               count  packets  lost latency, cycles
=================================== ====== ======== ==== ======================
noise, alternation                  8      24,000   0    236 to 300
noise, first bit held               4      12,000   0    227 to 298
noise, bare carrier                 4      12,000   0    235 to 299
clean, alternation                  8      5,760    0    243 to 290
clean, first bit held               4      2,880    0    242 to 290
offset at 0.5                       8      1,280    0    241 to 292
offset at 0.45                      8      1,280    0    243 to 292
offset at 0.55                      8      1,280    0    244 to 291
offset at 0.45, first bit held      4      640      0    240 to 289
offset at 0.5, bare carrier         4      640      0    242 to 290
=================================== ====== ======== ==== ======================

All 60 bench runs printed PASS, with no packet wrong, unexpected, late or
off its model's bin set, and the lane model lost none of the 61,760
packets. The latency over all draws was 227 to 300 cycles, a spread of 73.

Commands
--------

Draws 0 to 7 of each eight-draw set and 0 to 3 of each four-draw set, five
at a time, beside the ECO of routing run 18::

   scripts/receiver_draws.py build --rtl rtl --out DIR/bench --jobs 4
   scripts/receiver_draws.py draw CASE K [--index 0.45|0.5|0.55] [--ramp first|carrier] \
       --out DIR/out_LABEL_K --bench r15:DIR/bench/bench:model/lane.py

What is not shown
-----------------

The draws reuse the seeds of run records search 6 and 10, so they are no
fresh sample of the loss rate; at about one loss in 30,000, 61,760 packets
cannot show a rate below that. Only the RTL was run, not a netlist, with
the project's pad and cell models, on a bench built by the script and not
by sign-off.
