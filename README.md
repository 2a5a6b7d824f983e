# dunmurry-blerx

dunmurry-blerx is an all-channel Bluetooth LE receiver chip in IHP SG13G2. It
takes a 96 Msps complex ADC stream on a 12-bit DDR bus, splits it into 48 bins
of 2 MHz with a polyphase filter bank, demodulates all 40 BLE channels in
three time-shared lanes, and streams every packet out in 32-byte pages with a
time stamp, its CRC result and the IQ pairs of its constant tone extension.
The core runs at 144 MHz with 12 kit SRAMs inside a 64-pad ring. The
documents start at [doc/index.rst](doc/index.rst).

![routed chip](runs/route_12.png)

## Targets and measured results

Release 1.2 ([release notes](doc/release.rst)) is the design in this tree
and is not signed off. It has release 1.1's function and mends the
receiver's faults: a PDU on an advertising channel with ChSel set was read
as if it carried CTEInfo, packets cut by an ADC reset stayed open and kept
BIST waiting, and the lane's search lost packets at their start, at the
model document's level, on clean input at MAX_ERRORS 0 and from
transmitters 150 kHz off ([run record search 1](runs/search_1.rst)). After
that mend, draws beyond the committed runs found two more faults of the
lane in the address. The lock's align could fall on a run of equal bits
and move the timing a sample late, and the offset estimate walked while
locked, so one packet of 24,000 at the level was lost and one of 18,432
misframed ([search 2](runs/search_2.rst), [level 1](runs/level_1.rst)). The
align is now judged on three alternating decisions and the estimate holds
from the lock. On commit 8ae73c7, whose model and RTL differ from this
commit's only in a comment, no run lost a packet (21,128 in the acquisition
runs, 57,600 in 48 draws at the pads, 18,432 in 32 level draws).
The change of `scan_en` between shift and capture is timed at sign-off, and
the flow repairs its hold.

Sign-off run 16 ([record](runs/signoff_16.rst)) of the chip of routing run
12 ([record](runs/route_12.rst), the RTL of commit 8aafec3) ended in
SIGNOFF OPEN on the two latency goals alone, with every other check
passing, DRC and LVS among them. That chip lacks the last two mends, so it
is not the design of this tree. Routing run 13 ([record](runs/route_13.rst))
lays out this tree's RTL. Its detailed route ended with no violation and no
antenna, and its ECO was still in its antenna rounds when this commit was
made, so it has no sign-off yet. In the table's release 1.2 column, the
function rows come from the bench and runs of commit 8ae73c7, whose model
and RTL this commit has but for a comment, and the layout rows from
sign-off run 16 of routing run 12's chip.

Release 1.1 (per-entry access-address error limit, AA_CONFIG bits 25:24) is
an ECO on release 1.0's chip, and its scripts and patches stay in
`eco/aa_errors` outside the build and CI. `make signoff` at commit 66d194d
builds release 1.0's chip and that ECO. Sign-off run 13
([record](runs/signoff_13.rst)) on ECO aa_errors 4 ended in SIGNOFF FAIL on
fanout alone, and release 1.1 is not signed off. It has the faults that
release 1.2 mends.

Release 1.0 (commit 3786c87) passed sign-off run 10 and the release bars in
sign-off run 11, with the latency judged from the newest ADC sample of the
deciding bin set. Judged from the last ADC sample of the access address, as
the specification's target reads, both release 1.0 and release 1.1 miss the
latency limit of 300 cycles and the spread of one cycle (the bench of
commit a682bb2 measured 231 to 320 cycles and a spread of 73 within one
run), and both have the receiver faults.

The release 1.1 column comes from sign-off run 13 and the `make signoff`
steps after it (commit 6b00e6d), and the release 1.0 column from sign-off
run 10 unless the row names another run. The release 1.0 mutant figures
come from sign-off run 12 on the later bench (commit d59c1e7).

| target | specification's limit | release 1.2 | release 1.1, sign-off 13 | release 1.0 | release 1.0's run |
|---|---|---|---|---|---|
| workload packets received | at least 40 | 40 (bench of commit 8ae73c7) | 40 | 40 | bench `test=workload`, sign-off 10 |
| workload cycles | at most 50,000 | 41,466 (bench of commit 8ae73c7) | 41,886 | 41,885 | bench `test=workload`, sign-off 10 |
| latency, last ADC sample of the access address to stamp | at most 300 cycles | met on the bench, not bound: 237 to 297 cycles over every run (bench of commit 8ae73c7), but the window of 223 to 332 cycles holds for every packet, so any packet may pass 300 | MISSED: 320 (231 to 320 over every judged packet; signoff/pending) | MISSED: 320 (231 to 320) | bench of commit a682bb2 for both releases |
| latency spread over channels and lanes | at most 1 cycle | MISSED: up to the window's 109 cycles; 60 within the noise run of the bench of commit 8ae73c7 (signoff/pending) | MISSED: 73 within one run (signoff/pending) | MISSED: 73 within one run | bench of commit a682bb2 for both releases |
| bench runs | all pass | pass, 17 of 17 items (bench of commit 8ae73c7; sign-off run 16, routing run 12's chip: 17 of 17) | pass, 17 of 17 items | 17 of 17 items | sign-off 10 |
| receiver runs (advertising, cut packets, noise, clean, offset) | every packet whole | pass: 3,000, 720 and 160 packets with none lost or wrong (bench of commit 8ae73c7); no packet lost in the acquisition runs (21,128), 48 draws at the pads (57,600) and 32 level draws (18,432) of commit 8ae73c7 | fail: 5, 3 and 68 lost, 11 wrong, BIST never done (the same runs on release 1.1's RTL, commit 3f8e572) | not run; the same lane as release 1.1 | release 1.2: bench of commit f1e8316 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (survivors 4, 103, 106; bench of commit 8ae73c7 and sign-off run 16, routing run 12's chip) | 29 of 30, 18 of 20 (survivors 4, 103, 106) | 29 of 30, 18 of 20 (survivors 4, 103, 106) | sign-off 12 (28 and 17 in sign-off 10) |
| coverage | 90% of lines and branches | lines 99.43%, branches 99.09% (bench of commit 8ae73c7) | lines 99.3%, branches 98.9% | pass | sign-off 10 |
| planned size | 32,000 cells (ceiling 64,000) | 70,893 synthesised (sign-off run 16, routing run 12's chip); 70,781 synthesised for this RTL (routing run 13, counted as in routing run 12's 70,925) | 68,061 synthesised | 68,040 synthesised | sign-off 10, [synthesis 2](runs/synth_2.rst) |
| outline (goal) | die at most 7,479,000 um2 | 2700 x 2770 um (sign-off run 16, routing run 12's chip) | 2700 x 2770 um | 2700 x 2770 um | sign-off 10 |
| frozen against release 1.0 (goals of the ECO) | ports, placement, pins, pin order, outline and clock tree kept | n/a (laid out anew) | pass: 236 cells added, 156 removed, 0 resized, 0 moved, 1,209 nets rerouted | n/a | |
| RTL against netlist, equivalence | pass | pass (sign-off run 16, routing run 12's chip) | pass (patched synthesis) | pass | sign-off 10 |
| gate-level bench | pass | pass, 24 of 24 items (sign-off run 16, routing run 12's chip) | pass, 24 of 24 items | 24 of 24 | sign-off 10 |
| structure, crossings, constraints, clocks | pass | pass, pass, pass, pass (sign-off run 16, routing run 12's chip) | pass, pass, pass, pass | pass | sign-off 10 |
| setup at slow with OCV | slack at least 0 | +0.101 ns in func and bist (sign-off run 16, routing run 12's chip) | +0.048 ns (page queue, func and bist) | +0.048 ns (page queue, func and bist) | sign-off 10 |
| recovery | slack at least 0 | pass (sign-off run 16, routing run 12's chip) | +0.548 ns at slow (the ECO's check; sign-off's slack passes) | +0.549 ns at slow | sign-off 10 |
| hold at every corner | slack at least 0 | +0.073 ns at fast (sign-off run 16, routing run 12's chip) | +0.055 ns at fast (lane 0's new entry logic) | +0.090 ns at fast | sign-off 10 |
| port skew, clock-pin slew at typical | 1.2 ns, 150 ps | pass (sign-off run 16, routing run 12's chip) | pass | met | sign-off 10 |
| slew, load, fanout | Liberty's, fanout 8 | pass, electrical 37 of 37 (sign-off run 16, routing run 12's chip) | FAIL in sign-off 13: fanout 11 on a reset buffer and 9 on two clock buffers; met with the fix in ECO aa_errors 5 (sign-off's electrical check alone) | met (fanout 8 at most) | sign-off 10 |
| SRAM clock lead | about 1.0 ns at slow | 1.00 to 1.39 ns (mean 1.15), the final clock report of routing run 12's chip | 0.62 to 1.18 ns (mean 1.00), the clock report of `make aa-final` | 0.62 to 1.18 ns (mean 1.00) | the final clock report of `make final`, route 8 |
| routing, antenna, grid, macros | clean | pass, pass, pass, pass (sign-off run 16, routing run 12's chip) | pass, pass, pass, pass | pass | sign-off 10 |
| LVS | clean | pass, 24 of 24 items (sign-off run 16, routing run 12's chip) | pass | pass | sign-off 10 |
| DRC | clean | pass, no marker outside the kit's cells (sign-off run 16, routing run 12's chip) | pass, 0 violations | clean | sign-off 10 |
| static IR drop at peak | 1.6% | VDD 0.65% (7.8 mV), VSS 0.60% (7.2 mV), 207.6 mW on the workload (sign-off run 16, routing run 12's chip) | 0.611% (7.34 mV), 207.1 mW on the workload | VDD 0.623% (7.47 mV), VSS 0.608%; 211.7 mW on the workload | sign-off 10 |
| drop at 1.25 times peak | 24 mV a rail | VDD 9.76 mV, VSS 8.71 mV (`make power` after sign-off run 16, routing run 12's chip) | VDD 9.15 mV, VSS 8.63 mV | VDD 9.32 mV, VSS 8.81 mV | `make power` in sign-off 10's `make signoff`, floorplan document, Power grid |
| DC current density at 1.25 times peak | 70% of the LEF limit | pass, worst a VDD Metal1 rail at 52.5% of that bar (`make power`, same run) | pass, worst a VDD Metal1 rail at 72.1% of that bar | pass, worst a VDD Metal1 rail at 72.4% of that bar | `make power`, same run |
| scan shift simulation | pass | pass, 8 chains (after sign-off run 16, routing run 12's chip) | pass, 8 chains | pass, 8 chains | `make signoff`, route 8 |
| four-state reset simulation | pass | pass (after sign-off run 16, routing run 12's chip) | pass | pass | `make signoff`, route 8 |
| memory BIST on the routed netlist | every macro passes, a planted fault found | pass: all twelve clean, a stuck cell in L1B found alone (after sign-off run 16, routing run 12's chip) | pass: all twelve clean, a stuck cell in L1B found alone | pass: all twelve clean, a stuck cell in L1B found alone | `make signoff`, route 8 |
| pinout check | the document matches the layout | pass, 64 pads (after sign-off run 16, routing run 12's chip) | pass, 64 pads | pass, 64 pads | `make signoff`, route 8 |
| hand-off views | built | built (after sign-off run 16, routing run 12's chip) | built | built | `make signoff`, route 8 |

What is closed: for release 1.0, everything its sign-off judged, as the
table shows, except the latency target, which it misses from the completing
sample. For release 1.1, its specification, interface, model, RTL and
bench, and every item of sign-off run 13 but fanout. For release 1.2, the
mended RTL and model with their unit benches and acquisition runs, the
bench with its receiver runs, coverage and mutants, the test and flow
constraints of `scan_en` and the reset pads, and every check of sign-off
run 16 but the latency goals, on routing run 12's chip.

What is open: routing run 13 of this tree's RTL, which routed the chip
with no violation and no antenna left and was in the antenna rounds of its
ECO when this commit was made (setup -0.347 ns on the routed base's
extraction, +0.143 ns on the ECO's estimate; each round found the rule
broken on nets other than those it had rerouted), and the chip's sign-off
run, which is expected to end in SIGNOFF OPEN on the latency
spread alone. The sign-off cannot pass while that goal misses, since the
stamp lies anywhere in a window of 109 cycles and so its spread can reach
109 cycles against the specification's one (`signoff/pending` gives the
bound and the measured figure). The bench's latency now stays within 300
cycles (297 at most), but the same window lets any packet pass 300, so
that goal passes on the bench's draws and is not bound. The reported
losses of the search on the chip (one or two of 720 clean packets, two to
five of 160 at 150 kHz) were not reproduced at the pads on the RTL before
the search's first mend (run record search 2), so it is not shown that the
mends cover every loss that was seen. For release 1.1, a clean rebuild of
commit 938c1fd reproduced release 1.0's chip stage by stage
(runs/rebuild_1.rst), and the ECO with the fanout fix ([ECO aa_errors
5](runs/aa_errors_5.rst)) passed sign-off's electrical check alone. No
whole sign-off run was made of it, since release 1.2 replaces it. The
release notes list what the checks leave out.

## Building and checking

The project needs the installed `signoff` command (the sign-off of every
check it names), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the CI set: case files against their generator, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through global placement, `signoff run --early` on the placed database, the floorplan check, and the lane's acquisition runs on the RTL and the model |
| `make bench` | the top-level bench and its mutants through `signoff` |
| `make place` | synthesis, floorplan, power grid and global placement under `build/flow` |
| `make cases` | regenerates the bench cases in `tests/cases` from the reference model |
| `make built-cases` | writes the bench's noise and clean cases (5 MB, not committed) from the reference model; `make bench` and `make check-cases` run it first |
| `make acquisition` | the lane's search on the bit-exact lane model, in draws sized to show a loss of 0.1%: 6,080 clean packets at MAX_ERRORS 0, 6,048 at the model document's level, 1,200 at 150 kHz off at each modulation index of 0.45, 0.5 and 0.55, 800 drifting, 1,600 that follow a packet closely, and the 3,000 packets of draw 6 of the bench's noise case, which the lane lost one of when its align fell on equal address bits. It fails on any packet lost, misframed or stamped outside the host's window. It took 4 to 20 minutes at four jobs (`ACQUISITION_JOBS`, the default) on a loaded machine. |
| `make acquisition-rtl` | the first draw of each of those runs, the bench's noise draw and three harder draws through the RTL lane in the unit testbench's chain mode, which must receive exactly the packets that the model receives, and every packet. It took 7 to 10 minutes with the Verilator build. |
| `make final` | clock tree, global route with timing repair in every mode, detailed route, the ECO on the routed chip's extraction, GDS with seal ring and fill |
| `make eco` | the ECO on the routed database alone (the last stage of `make final`) |
| `make power` | static drop of each rail and current density at 1.25 times the workload's peak, from the sign-off run's power table |
| `make pinout` | the interface document's pinout table against the final layout (`make pinout-table` writes it) |
| `make bist_sim` | memory BIST through the ring on the routed netlist, clean and with one stuck cell |
| `make views` | hand-off views in `build/views`: GDS, LEF abstract, netlists, SPEF and Liberty of each corner, SDC of each mode |
| `make signoff` | the chip from a clean tree, the sign-off run of `signoff/blerx_chip.toml` with its figures recorded in `runs/signoff.csv`, and the project's own checks (scan shift simulation, four-state reset simulation, floorplan check, power, pinout, BIST on the routed netlist, views) |

`.ci/run` installs what the checks use and calls `make test`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the chip, one module a file |
| `tb/` | the self-checking top-level bench |
| `model/` | reference model, transmitter, ADC model and case generator |
| `tests/cases/` | generated bench cases |
| `tests/unit/` | unit benches of the channelizer, lanes, packet buffer and infrastructure |
| `constraints/` | SDC by clock and interface, for the modes `func`, `bist`, `shift` and `capture` |
| `flow/` | ORFS configuration, synthesis script, floorplan generator, power grid and placement hooks |
| `scripts/` | the project's own checks (floorplan, scan shift, reset, current density), the clock report and census, and the fill; outside the build and CI, `receiver_draws.py` (draws of the bench's receiver cases at the pads, run record search 2) and `level_trace.py` (the level draws and their traces, run record level 1) |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, unit sections and design review |
| `eco/aa_errors/` | release 1.1's ECO on release 1.0: RTL, model and bench patches, its cases and unit bench, the logic difference and the ECO script; outside the build and CI, and run by `make signoff` at commit 66d194d |
| `runs/` | run table and records |
