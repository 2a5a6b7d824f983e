Release
=======

Release 1.5
-----------

Release 1.5 has release 1.4's function with the lane's search mended once
more, so that packets 150 kHz off are no longer lost at their start, and a
flow that keeps every Metal1 rail's current under its bar after the clock
tree. It changes the RTL of ``demod_lane`` alone, and is laid out anew
from the RTL.

=============================== ==============================================
change                          effect at the pins
=============================== ==============================================
a transition within LOCK_PAIR   equal address bits no longer step the
settles the estimate            estimate away from the carrier after a
                                preamble that did not lock
a settled search locks on its   an address with no two transitions in a row
next such transition            locks on its transitions after a preamble
                                that did not lock
rail current after the tree     cells leave every Metal1 rail stretch over
                                80% of the current-density bar by the flow's
                                estimate, and the stage fails over the bar
=============================== ==============================================

On the bit-exact lane model every run of the acquisition runs receives
every packet (611,928, with the new edge runs at exactly 150 kHz and the
first bit held, 100,000 packets at each modulation index), where release
1.4's model lost 10 of the 12,000 packets of the edge pair runs, and the
RTL equals the model on 47 draws (run record search 11). At the pads the
chip bench received all 61,760 packets of the receiver draws (run record
search 12). Routing run 18
lays out this release; its rail current step after the tree found no
stretch over the target. Its ECO, final chip and sign-off had not finished
when this was written, so release 1.5 is not signed off, and its chip's
current density is not yet judged.

Release 1.4
-----------

Release 1.4 has release 1.3's function with the lane's search mended so
that packets are no longer lost at their start. It changes the RTL of
``demod_lane`` alone, and is laid out anew from the RTL.

=============================== ==============================================
change                          effect at the pins
=============================== ==============================================
small change steps only with a  the address's runs of equal bits no longer
timing move pending             step the estimate before the lock
a quiet symbol keeps -1024      the pair of a ramp's partial symbol and the
                                first bit neither steps nor counts
a transition within LOCK_PAIR   two such transitions in a row lock, after four
counts two                      decisions in a row on signal symbols, so an
                                address with no three transitions in a row
                                after the preamble is received at 150 kHz
a match needs 32 signal         a history that holds decisions of a quiet
decisions                       channel or a ramp opens nothing
=============================== ==============================================

On the bit-exact lane model every run of the acquisition runs receives
every packet (311,928), and the RTL equals the model on 39 draws (run record
search 9). At the pads the chip bench received all 61,760 packets of the
receiver draws (run record search 10). Routing run 17 laid out this
release, and sign-off run 19 of its chip ended in SIGNOFF OPEN with every
check of the sign-off run passing and the latency spread open; the
project's current-density check at 1.25 times peak fails on one VSS
Metal1 rail under a cluster of clock buffers (117.6% of its bar).

Release 1.3
-----------

Release 1.3 has release 1.2's function with the lane's search mended once
more and the clock tree's pins held to sign-off's clock-pin slew. It is
laid out anew from the RTL.

=============================== ==============================================
change                          effect at the pins
=============================== ==============================================
the lock takes the pending      a preamble whose timing is one move short at
timing move                     its third transition locks, which was the
                                cause of most of release 1.2's losses with
                                the first bit held under the ramp
small change after a            the estimate follows the preamble seen
transition                      nearly half a symbol off, which at 150 kHz
                                found the carrier too late
clock-pin slew after the tree   a register that the clock tree hangs far from
                                its driver moves to a buffer of its own tree
clock-pin slew in the ECO       a register or SRAM clock pin over 130 ps at
                                typical on the routed chip's extraction is
                                moved, its driver sized up, or buffered
=============================== ==============================================

On the bit-exact lane model the acquisition runs lose 1 of 92,168 packets,
against 12 on release 1.2, and at the pads the chip bench lost 2 of 61,760,
both with the bare carrier under the ramp (run record search 6). Routing
run 16 laid out this release, and sign-off run 18 of its chip ended in
SIGNOFF OPEN with every check passing and the latency spread open.

Release 1.2
-----------

Release 1.2 has release 1.1's function with four receiver faults mended
and the change of ``scan_en`` timed in the test modes. It is laid out anew
from the RTL, not as an ECO. Release 1.1's change (the per-entry error
limit) is part of ``rtl/``, ``model/``, ``tb/`` and ``tests/cases``, and
``make final`` and ``make signoff`` build the chip from them with the
configuration ``signoff/blerx_chip.toml``. The ECO scripts and patches of
release 1.1 stay in ``eco/aa_errors``, outside the build and CI. They run at
commit 66d194d, whose ``make signoff`` builds release 1.0's chip and the
ECO on it.

=============================== ==============================================
change                          effect at the pins
=============================== ==============================================
CP on the data channels only    an advertising PDU with ChSel set comes out
                                whole with CRC good 1 and no IQ pairs
closing after a stream break    packets cut by an ADC reset close at once
                                with CRC good 0, so BIST and reception go
                                on with reception off as well
search locked to the preamble   the offset and the symbol timing are found
                                within the preamble for offsets up to
                                150 kHz at modulation index 0.45 to 0.55,
                                from a quiet channel, noise or the end of a
                                packet, with at most one timing move a
                                symbol, and held through the address
align and estimate in the       the lock's one timing move is judged on
address                         three alternating decisions, and the
                                offset estimate holds from the lock, so
                                that runs of equal address bits move
                                neither
offset steps on pairs that      before the lock the estimate steps only on
measure a carrier               pairs that put the carrier within 176 kHz
                                and carry a change of the total, against
                                one estimate, so a ramp that holds the
                                first bit's frequency or sends the bare
                                carrier no longer throws it; 12 of 64,640
                                packets of the ramp runs still get no lock
                                and are lost (open)
``scan_en`` timed in shift and  its change is timed against ``core_clk``
capture                         with the tester's budget, and the flow
                                repairs its hold
reset pads in the test modes    ``adc_rst_n`` and ``ring_rst_n`` are held 1
                                in shift and capture
=============================== ==============================================

The workload case no longer sends a tone extension on RF channels 0, 12 and
39, since a PDU there has no CP bit. Its 40 packets then carry 37 tone
extensions.

Release 1.2 is not signed off. Routing run 14 lays out the RTL of this
tree, and sign-off run 17 of its chip ended in SIGNOFF FAIL on the clocks
check alone (two clock pins of the packet buffer over the clock-pin slew at
the typical corner), with the latency spread pending. The README gives what
has run and what is open.

Release 1.1
-----------

Release 1.1 adds the per-entry access-address error limit (AA_CONFIG n,
bits 25:24, MAX_ERRORS) as an ECO on release 1.0's signed-off chip. The
frozen design (``rtl/``, ``tb/``, ``model/``, ``constraints/`` and
``flow/``) is unchanged, and ``make final`` still builds release 1.0's chip
from it. The RTL, model and bench changes are patches in ``eco/aa_errors/``,
which ``make aa-copy`` applies to a copy under ``build/aa_errors``. The copy
is synthesised with the frozen flow, and ``eco/aa_errors/eco.tcl`` adds the
logic difference to release 1.0's final database (runs/aa_errors_4.rst).
The ECO's sign-off configuration, ``signoff/blerx_chip_aa_errors.toml``,
has the same limits, a ``[frozen]`` table that starts from release 1.0's
final database, and goals on the frozen figures.

Release 1.1 is not signed off yet. ``make signoff`` of commit 6b00e6d ran in
routing run 8's build folder, where release 1.0's chip was up to date, and
built the ECO chip (ECO aa_errors 4). Its sign-off run, sign-off run 13
(runs/signoff_13.rst), ended in SIGNOFF FAIL with 29 checks passed and one
failed: fanout, since the four new flops took a reset buffer to 11 loads and
two clock buffers to 9 against the specification's 8. Setup (+0.048 ns),
hold (+0.055 ns at fast), DRC with all 863 rules, LVS, the frozen check and
its goals, equivalence with the patched synthesis and the RTL comparison
all passed. The fix (commit ffffb2e) was routed as ECO aa_errors 5 on a
clean rebuild of release 1.0 (runs/aa_errors_5.rst), and sign-off's
electrical check alone passed on it. No whole sign-off run was made of that
chip, since release 1.2 replaces it. The release bars
(``signoff run signoff/blerx_chip_aa_errors.toml --release``) have not been
run, since something is pending.

What the checks leave out is as for release 1.0 below. In addition, the
four new flops lie outside the scan chains (scan document, section Release
1.1), and a host written for release 1.0, which writes zero into bits 25:24
of AA_CONFIG, sets a limit of 0 on release 1.1 (interface document, section
Registers).

Release 1.0
-----------

Release 1.0 is commit 3786c87. ``make signoff`` in a clean clone built the
chip from committed files alone: routing run 8, the ECO on its extraction
as the last stage of ``make final``, its GDS with seal ring and fill, then
sign-off run 10 (``signoff run signoff/blerx_chip.toml --record``) and the
project's checks (runs/route_8.rst, runs/signoff_10.rst).

The clone was made at commit 409bb32 and the build started there. While the
ECO ran, before the sign-off run began, the clone was moved forward to
3786c87, whose only changes against 409bb32 are records, documents and the
removal of ``signoff/pending`` (``git diff --stat 409bb32 3786c87`` lists
README.md, doc/floorplan.rst, runs/eco_4.rst, runs/eco_5.rst and
signoff/pending). No input of a build stage differs between the two
commits, so the build is that of either; the sign-off run read 3786c87's
configuration, with nothing pending.

Sign-off run 10 ended in SIGNOFF PASS in func, bist, shift and capture at
every corner. Its figures are in runs/signoff.csv, and the README's table
gives them with the run of each. Every project check after it passed: the
scan shift simulation, the four-state reset simulation, the floorplan
check, ``make power`` (drop 9.32 mV on VDD and 8.81 mV on VSS at 1.25 times
peak, current density within its bar), the pinout check, the memory BIST on
the final netlist and the views.

Nothing is pending at sign-off: ``signoff/pending`` no longer exists.

The release bars
----------------

``signoff run signoff/blerx_chip.toml --release`` passed on the release
build: sign-off run 11 (runs/signoff_11.rst) ended in SIGNOFF PASS with 30
checks passed and nothing open. It read the same chip as sign-off run 10,
with the checkout at commit e9758e2, whose runs/signoff.csv holds run 10's
figures, and its record check found every figure equal to them. Its lock
check found the project's copy of the specification's limits unchanged.

Under the release bars the command runs 591 of the kit's DRC rules and leaves
its extra rules out for a design of this size. Sign-off run 10 had run all
863 on the same GDS, with no violation.

What the checks leave out
-------------------------

As the sign-off run's notes say: the pads, bond pads and SRAMs are black
boxes to DRC and LVS (801 markers where a bond pad meets its I/O cell lie
inside them); the output pads' pins into the board are held to their delay
tables, not to their Liberty load limits, and their slew is not judged; the
RTL comparison holds ``scan_en`` and ``test_mode`` low; the drop analysis is
static and leaves out the pads' own current; power leaves out glitches.
Mutants 4, 11, 93, 103 and 106 survive the bench of this release. A later
bench (sign-off run 12) catches 11 and 93, and the verification document
shows why 4, 103 and 106 change nothing at the pins.
