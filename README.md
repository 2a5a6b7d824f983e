# dunmurry-blerx

dunmurry-blerx is an all-channel Bluetooth LE receiver chip in IHP SG13G2. It
takes a 96 Msps complex ADC stream on a 12-bit DDR bus, splits it into 48 bins
of 2 MHz with a polyphase filter bank, demodulates all 40 BLE channels in
three time-shared lanes, and streams every packet out in 32-byte pages with a
time stamp, its CRC result and the IQ pairs of its constant tone extension.
The core runs at 144 MHz with 12 kit SRAMs inside a 64-pad ring. The
documents start at [doc/index.rst](doc/index.rst).

![routed chip](runs/route_14.png)

## Status

Release 1.2 ([release notes](doc/release.rst)) is the design in this tree.
Its lane steps the offset estimate before the lock only on pairs that can
measure a carrier ([run record search 4](runs/search_4.rst)), so a
transmitter that holds the first preamble bit's frequency under its ramp,
or sends the bare carrier there, is received as well as one that sends the
preamble's alternation. The figures of the table come from the bench of
commit 1b538e7, whose RTL and model this tree has, from the lane's
acquisition runs of commit 9135421 and from the draws at the pads of run
record search 3.

Routing run 14 ([record](runs/route_14.rst)) lays out this RTL, and the
picture is its chip after the ECO. Sign-off run 17
([record](runs/signoff_17.rst)) of that chip ended in SIGNOFF FAIL on one
check, clocks: two clock pins of the packet buffer reach 282 and 210 ps of
slew at the typical corner against 150. Every other check passed, DRC and
LVS among them, but for the latency spread, which is pending. The table's
layout rows come from that run, made at commit 767b41d, whose design files
this tree has, and from the project's checks after it.

What is closed: the RTL and the bit-exact model with their unit benches,
the lane's acquisition runs against their list of known misses, the chip
bench with its receiver runs, coverage and mutants, the test constraints
of `scan_en` and the reset pads, the draws at the pads, and every check of
sign-off run 17 but clocks and the pending latency spread.

What is open:

- The clock-pin slew of sign-off run 17. The clock tree hung the registers
  `u_core/u_buffer/update_page[0]` and `[1]` on level-8 buffers of the
  register tree about 760 um away, and no stage after it moved them. An
  ECO step on the routed chip that buffers such pins, and a new sign-off
  run, are still to be made.
- The sign-off cannot end in SIGNOFF PASS while the latency spread
  misses. The stamp lies anywhere in a window of 109 cycles, so its spread can reach 109 cycles
  against the specification's one (`signoff/pending` gives the bound and
  the measured figure). The 300-cycle latency passes on the bench (297 at
  most) and at the pads (300 at most), but the same window lets any packet
  pass it, so that goal is not bound either.
- The search's misses. In the lane's acquisition runs 12 of the 64,640
  packets whose transmitter holds the first bit or sends the bare carrier
  under its ramp get no lock before the address and are lost, seven of
  them 150 kHz off and five at the model document's level. They are listed
  in `tests/unit/lane/listed_misses.txt`, and the runs fail on any other
  outcome. A candidate mend of the model alone, in which the lock takes the
  search's pending timing move with it, loses 1 of the 85,768 ([run record
  search 5](runs/search_5.rst)). It is not in this tree's model or RTL,
  and would need the RTL and a new layout.

## Targets and measured results

| target | specification's limit | release 1.2 | source |
|---|---|---|---|
| workload packets received | at least 40 | 40 | bench of commit 1b538e7, `test=workload` |
| workload cycles | at most 50,000 | 41,466 | bench of commit 1b538e7 |
| latency, last ADC sample of the access address to stamp | at most 300 cycles | met on the bench and at the pads, not bound: 238 to 297 cycles over every bench run, 227 to 300 over 52 draws at the pads, within the window of 223 to 332 cycles that holds for every packet | bench of commit 1b538e7, run record search 3 |
| latency spread over channels and lanes | at most 1 cycle | MISSED: up to the window's 109 cycles, 59 within the bench's noise run (signoff/pending) | bench of commit 1b538e7 |
| bench runs | all pass | pass, 17 of 17 items | bench of commit 1b538e7 |
| receiver runs at the pads (advertising, cut packets, noise, clean, offset) | every packet whole | pass, none lost or wrong in the bench's runs and in 52 draws (49,120 packets, 16 draws with the first bit held under the ramp) | bench of commit 1b538e7, run record search 3 |
| lane's acquisition runs, bit-exact model | every packet whole | 85,756 of 85,768: none lost with the alternation under the ramp (21,128), 12 of 64,640 lost with the first bit held or the bare carrier (listed misses) | `make acquisition-full`, commit 9135421 |
| lane RTL against the model | same packets | equal on 29 draws (18,468 packets, 2 lost by both) | `make acquisition-rtl`, commit 9135421 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | bench of commit 1b538e7 |
| coverage | 90% of lines and branches | lines 99.33%, branches 99.09% | bench of commit 1b538e7 |
| planned size | 32,000 cells (ceiling 64,000) | 70,997 synthesised | sign-off run 17 |
| outline (goal) | die at most 7,479,000 um2 | 2700 x 2770 um | sign-off run 17 |
| equivalence, gate-level bench, structure, crossings, constraints | pass | pass (gate-level bench 24 of 24) | sign-off run 17 |
| clock tree, port skew, clock-pin slew at typical | a built tree, port registers near the mean, 150 ps | FAIL: 282 ps at `u_core/u_buffer/update_page[1]` and 210 ps at `[0]` in every mode; the tree and port skew pass | sign-off run 17 |
| setup, recovery and hold in every mode and corner | slack at least 0 | setup +0.076 ns at slow (func, bist), hold +0.089 ns at fast | sign-off run 17 |
| slew, load, fanout | Liberty's, fanout 8 | pass, electrical 37 of 37 | sign-off run 17 |
| routing, antenna, grid, macros, DRC, LVS | clean | pass (DRC with the kit's 863 rules, no marker; LVS 24 of 24) | sign-off run 17 |
| static IR drop at peak | 1.6% | VDD 0.637% (7.6 mV), VSS 0.651% (7.8 mV), 209.3 mW on the workload | sign-off run 17 |
| drop and current density at 1.25 times peak | 24 mV a rail, 70% of the LEF limit | VDD 9.54 mV, VSS 9.49 mV; current density at most 58.8% of that bar (a VSS Metal1 rail) | `make power` after sign-off run 17 |
| scan shift, four-state reset, memory BIST on the routed netlist, pinout, views | pass | pass: 8 chains, reset, all twelve macros clean with a stuck cell in L1B found alone, 64 pads; views built | `make signoff-checks` after sign-off run 17 |

Earlier releases are described in the release notes. Release 1.0 (commit
3786c87) passed sign-off run 10. Release 1.1 (per-entry access-address
error limit) is an ECO on release 1.0's chip, whose scripts and patches
stay in `eco/aa_errors` outside the build and CI and run at commit 66d194d.
Both have the receiver faults that release 1.2 mends.

## Building and checking

The project needs the installed `signoff` command (the sign-off of every
check it names), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the CI set: case files against their generator, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through global placement, `signoff run --early` on the placed database, the floorplan check, and the lane's acquisition runs on the RTL (`make acquisition-rtl`) and the model (`make acquisition`) |
| `make bench` | the top-level bench and its mutants through `signoff` |
| `make place` | synthesis, floorplan, power grid and global placement under `build/flow` |
| `make cases` | regenerates the bench cases in `tests/cases` from the reference model |
| `make built-cases` | writes the bench's noise and clean cases (5 MB, not committed) from the reference model; `make bench` and `make check-cases` run it first |
| `make acquisition` | the lane's search on the bit-exact lane model: every draw of the runs with the preamble's alternation under the rising ramp (6,080 clean packets at MAX_ERRORS 0, 6,048 at the model document's level, 1,200 at 150 kHz off at each modulation index of 0.45, 0.5 and 0.55, 800 drifting, 1,600 that follow a packet closely, and the 3,000 packets of draw 6 of the bench's noise case), and the first three draws of each ramp run, whose transmitter holds the first bit or sends the bare carrier under the ramp. Each run passes only when its misses are exactly those of `tests/unit/lane/listed_misses.txt`. It took 3 minutes with the bins cached and about 11 from an empty build at four jobs (`ACQUISITION_JOBS`, the default). |
| `make acquisition-full` | every draw of every run, sized so that a loss of 0.1% shows in each (85,768 packets), against the same list; about 18 minutes at four jobs. Outside CI. |
| `make acquisition-rtl` | the first draw of each run and seven harder draws (29 in all) through the RTL lane in the unit testbench's chain mode, which must receive exactly the packets that the model receives, and every packet that the list does not give. It took 13 minutes with the Verilator build. |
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
| `scripts/` | the project's own checks (floorplan, scan shift, reset, current density), the clock report and census, and the fill; outside the build and CI, `receiver_draws.py` (draws of the bench's receiver cases at the pads, run records search 2 and 3) and `level_trace.py` (the level draws and their traces, run record level 1) |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, unit sections and design review |
| `eco/aa_errors/` | release 1.1's ECO on release 1.0: RTL, model and bench patches, its cases and unit bench, the logic difference and the ECO script; outside the build and CI, and run by `make signoff` at commit 66d194d |
| `runs/` | run table and records |
