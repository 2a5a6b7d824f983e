Search 1: packets lost at their start
=====================================

Release 1.2's first lane RTL still lost packets at their start, on clean
input, at the model document's level and from transmitters 150 kHz off.
Every loss was a packet that the search never opened. We traced the lost
packets of the bit-exact lane model visit by visit (phase, energies, offset
estimate, lock count, symbol total) and found three causes. The model and
the RTL changed alike, and the chain mode of the lane unit testbench
received the same packets as the model before and after.

Causes
------

Timing slips on rising energies. On a quiet channel the four energies sit
near 3. As a preamble arrives they rise, and the energy updated last is the
largest only because it is newer. At phase 0 the energy of phase 2 is two
samples newer than that of phase 0, so the search moved later, and a move
later repeats phase 0, so it moved again at the next visit. One packet at
-150 kHz and index 0.45 went through phase 0 six times in a row::

    frame phase -> phase  energies after      offset
    2167  0 -> 0          [ 3, 10, 14, 20]    -376
    2168  0 -> 0          [10, 14, 20, 26]    -376
    2169  0 -> 0          [14, 20, 26, 36]    -376
    2170  0 -> 0          [20, 26, 36, 34]    -376
    2171  0 -> 0          [26, 36, 34, 30]    -376
    2172  0 -> 0          [36, 34, 30, 26]    -376
    2175  2 -> 3          [30, 34, 37, 26]       0   total 603

The align move of the lock repeated itself in the same way, twice at the
eighth symbol of a lock at the model document's level, which cost that
packet its address. A move of the search now needs its comparison at phase
0 and at the visit before, where the compared energies differ in age the
other way (phase 2 for a later move, phase 3 for an earlier one). Each visit
casts its vote into the context and phase 0 clears both, so a repeated
phase 0 cannot move again. The align move is the lock's vote, cast at the
decision before.

Signal limit at 150 kHz. The symbol of ten samples above summed to 603, and
a symbol of five samples at index 0.55 and 150 kHz reaches about 545. Both
are beyond the old signal limit of 416, so the visit counted as no signal
and the offset estimate went back to zero, three times within one preamble.
The limit is now 640.

Estimate walked by noise. At the model document's level, noise bins just
outside the weak box gave totals that moved the estimate to the clamp, and
a small pair of a noise total and the packet's first symbol then met the
lock's conditions. In one packet the pair was -91, from a noise total of
-351 and the first symbol's 260. In another, on a channel 2 kHz off, the
estimate stood at -640 (-156 kHz) and the pair was -52, and the locked
estimate put every total of the preamble and address on one side::

    frame  total  bit  offset  lock
    13080     72    1    -599     0
    13085   -106    0    -633     0
    13090     54    1    -640     1
    13094    281    1    -640     2
    13098     32    1    -640     3

The lock now needs both totals of its pair within 256 units, where a
settled preamble's lie near 130, which turned the first packet away. The
second packet's symbol at frame 13085 held two weak bins, and a symbol
that holds a weak bin, or follows one, is now no signal, so the estimate
returns to zero there and the search starts the preamble from it.

Two other mends were tried on the same traces and dropped. Moving the
estimate before the lock only at transitions lost 16 of 9,216 packets at
the level and 94 of 2,560 at 150 kHz, because the first decisions of a
preamble no longer pulled it in. Ending a lock at a transition between equal
decided bits lost 73 of 1,152 at the level, since runs in the address give
such transitions often.

Results
-------

The acquisition runs of the lane document (section Verification) on the
bit-exact model, ``make acquisition`` at the runs' own seeds:

=========== ======== ============= ============= ==========================
run         packets  lost before   lost after    deciding sample after
                                                 completing, after
=========== ======== ============= ============= ==========================
clean       6,080    0             0             84 to 126
level       6,048    2 (draws 2,   0             81 to 131
                     5)
offset_045  1,200    0             0             83 to 120
offset_050  1,200    1 (draw 5)    0             81 to 121
offset_055  1,200    0             0             85 to 122
drift       800      0             0             85 to 124
follow      1,600    0             0             85 to 122
=========== ======== ============= ============= ==========================

On 16 draws of each input in the chip testbench's round format (random
valid addresses, the level at twelve channels a round, 150 kHz at index
0.45, 0.5 and 0.55, 160 packets a draw), drawn by a script outside the
tree, the model lost 2 of 9,216 at the level, 1, 0 and 1 of 2,560 at 150
kHz and none of 11,520 clean packets before the mend, and none after. Over
32 draws at the level it misframed one packet of 18,432 both before and
after: it opened on time with its entry and closed with a bad CRC, a bit
error inside the packet, which the search does not decide.

What is not shown: the losses that were reported on the chip, of one or
two packets in 720 clean ones in five draws of eight and two to five of 160
at 150 kHz, did not appear at these rates in the model's runs, which lost
at most one packet in a draw. The runs show the causes above, and the mend
removes each of them, but whether they account for every loss seen on the
chip was not established.
