ECO 4: repair on routing run 7's extraction
===========================================

``make eco`` with ``flow/eco.tcl`` of commit 5753961 ran in a copy of
routing run 7's final databases, with 8 threads. Its SPEFs are the flow's
own extraction of that chip (``6_final.spef``, the kit's rules) with the
capacitance scaled to 1.12 for slow and 0.88 for fast, as sign-off's SPEFs
carry. The ECO's check step on these SPEFs gave exactly sign-off run 8's
setup (-0.1847 ns on 5 endpoints) and the same load and slew misses, as its
check on ECO 3's routed chip had given exactly its sign-off setup
(-0.368 ns), so the scaled extraction stands in for sign-off's within this
stage.

Against ECO 3 the stage gained three things, each from a reading of that
run or of sign-off run 8:

- setup is repaired to a margin of 0.2 ns (was 0.05), since ECO 3's routed
  setup came out 0.16 ns under its estimate before routing;
- setup is repaired again on the settled nets, twice at most, since the
  settled estimate was 0.15 ns under the repair's own (+0.232 against
  +0.085 ns in a first start on this chip);
- slew and load misses that repair_design leaves are fixed in the database:
  a tie net is split in two with a second tie cell, any other driver gets an
  ``sg13g2_buf_4`` at its pin, before the timing repair and once more at the
  end. repair_design had found the two load misses and left them, and it
  does not repair tie nets.

A first start of this ECO with the code of commit 7a749aa (only the first
change) reached +0.085 ns estimated with the same 14 slew and 15 load
misses as before, and was stopped in its route step for this one. A first
start of the new repair found only the SRAM output and the tie net, since
the limit report names ``aa_crc_init[40]`` without the database's escapes;
names are now matched with them, and a name that matches no pin or port
stops the stage.

.. code-block:: text

   [INFO FLW-0130] before, slow: setup -0.185 ns (TNS -0.45), hold 0.134 ns (TNS 0.00)
   [INFO FLW-0130] before, fast: setup 2.096 ns (TNS 0.00), hold 0.026 ns (TNS 0.00)
   [INFO FLW-0131] before: 14 slew and 15 load misses
   [INFO FLW-0157] net13518 (sg13g2_tiehi): 8 loads, over its slew or load limit.
   [INFO FLW-0157] u_core/aa_crc_init\[40\] (sg13g2_sdfrbpq_1): 6 loads, over its slew or load limit.
   [INFO FLW-0157] u_core/u_lane0/u_context_high/macro_read_data\[62\] (RM_IHPSG13_1P_64x64_c2_bm_bist): 1 loads, over its slew or load limit.
   [INFO FLW-0158] 1 tie nets split in two at their loads and 2 drivers buffered for slew and load.
   [INFO FLW-0130] setup repair, slow: setup 0.232 ns (TNS 0.00), hold 0.134 ns (TNS 0.00)
   [INFO FLW-0130] flow, estimated, slow: setup 0.085 ns (TNS 0.00), hold 0.134 ns (TNS 0.00)
   [INFO FLW-0130] flow setup round 2, estimated, slow: setup 0.138 ns (TNS 0.00), hold 0.134 ns (TNS 0.00)
   [INFO FLW-0131] flow after capture: 13 slew and 13 load misses
   [INFO FLW-0151] 10 classes better and none worse.

The 13 slew and 13 load misses left are the output pads' own pins into the
board's 10 pF, which sign-off does not count. This run split the tie net at
its middle load, which put ``A_BM[5]`` (x = 503 um) with three pins at
1,096 to 1,118 um; the split now cuts at the widest gap between loads
(commit a08f04e), which would give ``A_BM[5]`` a tie cell of its own. That
version was run through its repair only, to see the split and the name
matching work.

================================== ========================= =========================
class, corner (every mode alike    before (routing run 7,    estimate after the repair
unless named)                      scaled extraction)
================================== ========================= =========================
setup, func and bist, slow         -0.185 ns (5 endpoints)   +0.138 ns
hold, fast                         +0.026 ns                 +0.100 ns
slew misses (pins, pads left out)  1 at fast                 none
load misses (pins, pads left out)  2 at slow                 none
================================== ========================= =========================

The route step started at 07:15 and ended at 08:01 with 8 threads: detailed
routing to no violation, then two rounds of antenna repair (23 and 5
diodes), each followed by a detailed route, and no antenna violation left;
5.58 m of wire. Extracted again and timed one corner at a time in every
mode:

================================== ========================= =========================
class, corner (every mode alike    before (routing run 7,    after routing (the ECO's
unless named)                      scaled extraction)        own extraction)
================================== ========================= =========================
setup, func and bist, slow         -0.185 ns (5 endpoints)   +0.048 ns
setup, shift and capture, slow     +0.555 ns                 met
hold, slow                         +0.134 ns                 +0.133 ns
hold, fast                         +0.026 ns                 +0.090 ns
slew misses, fast (pads left out)  1                         none
load misses, slow (pads left out)  2                         1
antenna violations                 0                         0
================================== ========================= =========================

.. code-block:: text

   [INFO FLW-0149] func slow setup: -0.1847 (5) to 0.0483 (0), better
   [INFO FLW-0149] func slow load:  (15) to  (14), better
   [INFO FLW-0149] func fast slew:  (14) to  (13), better
   [INFO FLW-0151] 10 classes better and none worse.

Routed, setup lost 0.09 ns against the settled estimate (+0.138 ns), less
than ECO 3's 0.16 ns, and stays met. The load miss left is a new one: lane
1's lower context SRAM drives ``A_DOUT[6]`` at about 66 fF against its 64 fF
(read on the routed chip with the slow SPEF), a net that the estimate had
under the limit. The two misses that the repair took on are gone. SRAM
outputs have the smallest load limit of the chip (64 fF), and two of them
have now crossed it after routing; no margin is kept on them yet.

The ECO's result then went through the flow's final report, GDS, seal ring
and fill, and ``signoff run`` with 8 cores on a copy of the configuration
that names the ECO's databases (not a ``make signoff``, since the ECO is not
part of ``make final``). Its first 19 checks, in the order they ended:

.. code-block:: text

   PASS  design, size, structure, bench, placement, antenna, equiv, crossings,
         parasitics, corners, coverage, grid, constrained, clocks,
         exceptions, sdc, power
   PASS  slack        78 of 78 items passed, 317 s
   FAIL  electrical   33 of 37 items passed, 283 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_lane1/u_context_low/u_macro/A_DOUT[6] 68.34 fF (at most 64)

Against sign-off run 8 (routing run 7 before the ECO), slack went from
open (-0.185 ns) to passing in every mode and corner, and electrical from
29 to 33 items passed: the two load pins and the slew pin are gone, and
one SRAM output is over, as the ECO's own check had shown. No check that
had ended got worse. Then, by 09:00:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1056 s
   PASS  routing      6 of 6 items passed, 1124 s
   PASS  macros       11 of 11 items passed, 1150 s
   PASS  rtl          6 of 6 items passed, 1156 s
   PASS  gatesim      24 of 24 items passed, 1324 s
   PASS  mutants      2 of 2 items passed, 2144 s
   PASS  lvs          24 of 24 items passed, 2248 s

At 09:27 eight of DRC's nine decks had ended with no marker outside the
kit's black boxes (front, back, wells, density and the extra decks 1 to 5);
the ninth (extra deck 0) was still running when the machine's session
ended, which stopped the run: its log ends at 08:33 with the deck's start,
and the run has no DRC item and no verdict. Every class that has ended is as good as or better than in
sign-off run 8, the gate-level bench passes on the ECO's netlist, and LVS
is clean.

ECO 5, the same stage with macro outputs over 51.2 fF (80% of the SRAMs'
64 fF) buffered as well (commit 685a773), took 26 SRAM outputs on routing
run 7 besides the three misses, and its estimate left only the pads'
misses. Its repair and estimate were judged at 08:38 (10 classes better, none
worse; setup +0.138 ns estimated in func and bist, load misses 15 to 13,
which are the pads' own). Its route step was running when the machine's
session ended, which stopped it; it has no routed result. The same stage,
now the last of ``make final``, is in the next build.
