Scan chains
===========

Every flop of the chip is a scan flop (``sg13g2_sdfrbpq_1``), and the flops
are stitched into eight chains of equal length once global placement has
given them a location. Chain ``n`` enters on ``adc_data[n]`` and leaves on
``out_data[n]``. With ``test_mode`` high, the mux ahead of each
``out_data`` pad selects the chain end, every clock domain runs on
``core_clk`` through ``blerx_clock_mux``, and ``scan_en`` drives the scan
enable of every flop and the test enable of every clock gate. The tester pins
and their timing are given in the interface document, section Tester pins.

Chains
------

The chains of the release chip, with its 15,239 scan flops, are those of
routing run 8, from the scan report of its placement. The final database
after the ECO holds the same flops, and the shift simulation on it (section
Shift simulation) found every chain at this length.

======= ============= ============= ======= ============= ======= =============
chain   scan in       scan out      flops   shift cycles  falling clock trees
                                                          edge    crossed
======= ============= ============= ======= ============= ======= =============
0       adc_data[0]   out_data[0]   1,905   1,904         1       1
1       adc_data[1]   out_data[1]   1,905   1,904         1       1
2       adc_data[2]   out_data[2]   1,905   1,904         1       1
3       adc_data[3]   out_data[3]   1,905   1,904         1       3
4       adc_data[4]   out_data[4]   1,905   1,904         1       1
5       adc_data[5]   out_data[5]   1,905   1,904         2       3
6       adc_data[6]   out_data[6]   1,905   1,904         1       1
7       adc_data[7]   out_data[7]   1,904   1,903         5       1
======= ============= ============= ======= ============= ======= =============

The chains differ by at most one flop. The flow writes the table with the
first and last flop of each chain to ``scan_chains.rpt`` among the placement
reports, and the full order, one flop a line with its domain and edge, to
``scan_chains.order``.

Order
-----

The scan inputs are on the west edge and the scan outputs on the east edge,
so each chain runs west to east. The rising-edge flops are sorted from south
to north and cut into eight stripes of equal count. The stripes go to the
chains in the north-south order of their pads, so chains do not cross. Inside
a stripe the chain walks narrow columns from west to east, up one column and
down the next. The column width is chosen so that the vertical and horizontal
wire in a stripe are about equal, which for ``n`` flops in a stripe of width
``w`` and height ``h`` is ``sqrt(3 w h / n)``. The sum of the distances
between neighbours in all chains is 283 mm in routing run 8.

Inside a stripe each clock domain stays in one piece. The ADC flops come
first, since they stand at the west end, then the core flops west of the ring
flops, the ring flops, and the rest of the core. A chain therefore changes
clock tree at most three times among its rising-edge flops.

Clock edges
-----------

Thirteen flops capture on a falling edge. Twelve are the falling-edge ADC
capture flops, one for each data bit, and one is the ``out_clk`` toggle in
``output_port``. A rising-edge flop must never feed a falling-edge one,
because the falling-edge flop would take the new value half a cycle later,
and the value that the rising-edge flop had captured would be lost in capture
mode. Every falling-edge flop therefore heads a chain, and no lockup latch is
needed.

The capture flop of ``adc_data[n]`` heads chain ``n``. It already reads
``adc_data[n]`` on its D input, so the scan input adds no wire to the
timed ADC bus. The capture flops of bits 8 to 11 and the ``out_clk`` toggle
follow the head of the chain whose scan input is nearest. The toggle stands
at the east edge, so chain 5 crosses the die once more than the others.

A chain with a falling-edge head takes its bit in the same cycle in which the
tester drives it. The tester drives 16 ns after the rising edge and the head
captures at 20 ns, so a bit driven in cycle ``k`` is seen at the scan output
in cycle ``k + flops - 1``. The shift cycles in the table count this.

Hold between clock trees
------------------------

In shift mode every flop is clocked by ``core_clk``, but through three trees
(core, ADC behind its clock mux, ring behind its clock mux) that are built
and balanced apart. A chain that passes from one tree to another can race
for hold. We keep such passes few, as shown above, and add no lockup latches.
The flow's constraints leave ``test_mode`` and ``scan_en`` free, so the ADC
and ring flops are timed on ``core_clk`` too, and the flow's hold repair
covers every scan path between the trees at the 6.944 ns period. Sign-off's
shift mode times the same paths for hold at both corners.

Synchronisers
-------------

A chain must not end on the first stage of a synchroniser. The stitching
script finds first stages from the netlist, since synthesis renames the
registers. A first stage is a flop whose D input comes, through buffers or
a test mux's functional input, from a flop of another domain, from an
asynchronous pin (``out_hold``, ``sync_in``, the straps or a reset pad) or
from a tie cell, which marks a reset synchroniser or a unit's reset stage.
The script finds 241 such flops in routing run 8. Where a first stage feeds
a single flop, that flop follows it in the chain, so the first stage drives
nothing new. This holds for 31 of them, which are all the two-stage
synchronisers. The others are the 12 unit reset stages, which drive their
bypass mux, and data registers that take a word from another domain. None
of them may end a chain, and the script moves the last flop forward if it
would. In routing run 8 this moved one flop of the filter to the end of
chain 7.

Stitching in the flow
---------------------

``flow/scan.tcl`` runs as the ``PRE_RESIZE_TCL`` hook of the placement step,
on the globally placed database and before ``repair_design``. Repair then
buffers the new scan nets, and detailed placement legalises what it adds.
The script connects ``SCE`` of every scan flop to the net behind the
``scan_en`` pad, joins each flop's ``SCD`` to the previous flop's ``Q``, and
moves the select input of each ``out_data`` test mux from its tie cell to
the chain end. The RTL leaves a buffer with a tied input there. Synthesis
keeps only the tie cell, and the flow shares tie cells between nearby loads,
so the script finds the mux from the ``out_data`` pad and removes the tie
once nothing else uses it.

The OpenROAD command ``execute_dft_plan`` was not used. It adds no lockup
latch and takes a falling-edge flop that is built from a rising-edge cell
with an inverted clock for a rising-edge one. Here all thirteen falling-edge
flops are built that way.

Shift simulation
----------------

``scripts/scan_shift_sim.py`` checks a stitched database. It writes the
netlist from the database without the pad ring's fill cells, builds cell
models from the kit's Liberty with Yosys (``read_liberty``), adds a model of
``sg13g2_slgcp_1``, which the reader leaves out, and the kit's SRAM models,
and runs ``tests/scan/scan_shift_tb.sv`` under Verilator.

The bench holds ``test_mode`` and ``scan_en`` high and ``core_rst_n``
released, and runs ``core_clk`` at 40 ns. It drives each scan input with its
own 32-bit LFSR sequence 16 ns after each rising edge and samples every scan
output at the same moment, for twice the longest chain and 100 cycles more.
Every flop therefore sees both values many times, and the chain's starting
contents come out before the pattern. For each chain the bench looks for
every lag at which the output repeats the input bit for bit. A chain passes
when exactly one lag matches and it equals the shift cycles in the chain
report.

=============================== ======================================== ==========
run                             result                                   time
=============================== ======================================== ==========
globally placed and stitched    all 8 chains at the expected lag, 1,977  1 min 31 s
                                or 1,978 bits compared, no error
after ``repair_design`` (8,465  all 8 chains at the expected lag, no     1 min 34 s
buffers added)                  error
release 1.0, final database     all 8 chains at the expected lag (1,903
(routing run 8 with its ECO),   or 1,904 cycles), 2,004 or 2,005 bits
in sign-off run 10's            compared, no error
``make signoff``
scratch copy, chain 3 cut at    chain 3 matches at no lag (1,011 bit     1 min 50 s
its 900th flop                  errors), the script fails
scratch copy, chain 6 with one  chain 6 matches at 1,875 in place of     1 min 50 s
flop bypassed                   1,876 (969 errors), the script fails
=============================== ======================================== ==========

The first two runs and the scratch copies used the placed design of an
earlier RTL, whose chains held 1,877 or 1,878 flops. The two scratch copies
were made from its stitched database for the test only. The simulation has no delays, so it shows the connections and the
order of edges, not timing. Capture mode and test patterns for faults are
not covered here.

Release 1.1
-----------

The ECO of release 1.1 adds four flops, the MAX_ERRORS fields of the two
access-address table entries (``aa_max_errors[0]`` to ``aa_max_errors[3]``
in the netlist). They are plain ``sg13g2_dfrbpq_1`` cells outside the
chains, because stitching them in would move flops of the frozen chains and
change every chain's length. The chains, their order and their lengths stay
those of release 1.0, and the shift simulation runs on the ECO chip
unchanged.

The four flops cannot be loaded or read through the chains. In capture
mode they hold what the last reset or register write left, which after a
core reset is 2 for both entries. The compare logic behind them is still
observed, since the match registers of the three lanes and the two
response-data bits that it feeds are scan flops. A fault that only shows
with a limit of 0 or 1, or a stuck-at fault on the four flops themselves, is
not detected by scan tests. That is 4 of 15,243 flops.
