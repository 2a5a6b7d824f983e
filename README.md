# dunmurry-blerx

dunmurry-blerx is an all-channel Bluetooth LE receiver chip in IHP SG13G2. It
takes a 96 Msps complex ADC stream on a 12-bit DDR bus, splits it into 48 bins
of 2 MHz with a polyphase filter bank, demodulates all 40 BLE channels in
three time-shared lanes, and streams every packet out in 32-byte pages with a
time stamp, its CRC result and the IQ pairs of its constant tone extension.
The core runs at 144 MHz with 12 kit SRAMs inside a 64-pad ring. The
documents start at [doc/index.rst](doc/index.rst).

![routed chip](runs/route_17.png)

## Status

Release 1.5 ([release notes](doc/release.rst)) is the design in this tree.
Its lane's search settles the offset estimate at a transition whose pair
is within LOCK_PAIR; a settled estimate steps only on a transition, and a
settled search locks on its next such transition (lane document, sections
Discriminator and offset and Symbol timing). On the bit-exact lane model
every acquisition run receives every packet (611,928 in 2,408 draws, with
100,000 at exactly 150 kHz with the first bit's frequency under the ramp at
each modulation index of 0.45, 0.5 and 0.55, the addresses 0x67363363 and
0x398CC323 among them), and the RTL equals the model on 47 draws (run
record search 11). The flow queries the current of every Metal1 rail
stretch and Via1 feed of both nets after the clock tree, and moves cells
out of each one over 80% of the current-density bar by its estimate
(floorplan document, section Rail current in the flow). The table gives
each figure with its source.

The layout of release 1.5 has not finished. Routing run 18
([record](runs/route_18.rst)) laid it out from the sources of commit
c5ec6e1 through the detailed route, with no stretch over the rail target
after the tree, and its ECO was running when this tree was written. So
release 1.5 has no final chip, no sign-off run and no `make power` result.
The last finished layout and sign-off are those of release 1.4 (commit
f16ae4a): routing run 17 ([record](runs/route_17.rst)) and sign-off run 19
([record](runs/signoff_19.rst)) at commit 1e62346, which ended in SIGNOFF
OPEN with only the latency spread open, while the project's power check
after it failed on current density (117.6% of the bar on one VSS Metal1
rail under eight clock buffers). The picture and the layout rows of the
table are that chip's.

What is closed: the RTL and the bit-exact model of release 1.5 with their
unit benches, the chip bench, coverage and mutants, the lane's acquisition
runs on the model, the RTL against the model in the chain mode, all on
commit c5ec6e1 or the model of commit 1638b69, which is unchanged since,
and the receiver draws at the pads on commit fb75e7a (run record search
12).

What is open:

- Release 1.5's chip: the ECO, final chip, sign-off run and the project's
  checks after it (`make signoff`) have not run to the end. Current density
  at 1.25 times peak is therefore not judged on a chip that has the flow's
  rail current step; on release 1.4's chip it missed (117.6% of the bar).
- The sign-off cannot end in SIGNOFF PASS while the latency spread
  misses. The stamp lies anywhere in a window of 109 cycles, so its spread
  can reach 109 cycles against the specification's one (`signoff/pending`
  gives the bound and the measured figure). The 300-cycle latency passes on
  the bench (300 at most), but the same window lets any packet pass it, so
  that goal is not bound either.
- CI took about 70 minutes on release 1.4 against the requirements' aim of
  20 minutes, and the new runs add about 3,000 packets to `make
  acquisition`.

## Targets and measured results

| target | specification's limit | measured | source |
|---|---|---|---|
| workload packets received | at least 40 | 40 | bench of commit c5ec6e1, `test=workload` |
| workload cycles | at most 50,000 | 41,466 | bench of commit c5ec6e1 |
| latency, last ADC sample of the access address to stamp | at most 300 cycles | met on the bench, not bound: 263 to 300 cycles over every bench run, within the window of 223 to 332 cycles that holds for every packet | bench of commit c5ec6e1 |
| latency spread over channels and lanes | at most 1 cycle | MISSED: up to the window's 109 cycles, 63 within a bench run (signoff/pending) | bench of commit c5ec6e1 |
| bench runs | all pass | pass, 17 of 17 items | bench of commit c5ec6e1 |
| receiver runs at the pads | every packet whole | 61,760 of 61,760 received in 60 draws, none wrong or late, latency 227 to 300 cycles | `scripts/receiver_draws.py` on commit fb75e7a, run record search 12 |
| lane's acquisition runs, bit-exact model | every packet whole | 611,928 of 611,928 received, none misframed or late | every run of `make acquisition-full` on the model of commit 1638b69, run record search 11 |
| lane RTL against the model | same packets | equal on 47 draws (25,028 packets, none lost) | `make acquisition-rtl`, commit c5ec6e1 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | bench of commit c5ec6e1 |
| coverage | 90% of lines and branches | lines 99.25%, branches 98.99% | bench of commit c5ec6e1 |
| planned size | 32,000 cells (ceiling 64,000) | 71,830 synthesised | sign-off run 19 (release 1.4's chip) |
| outline (goal) | die at most 7,479,000 um2 | 2700 x 2770 um | sign-off run 19 (release 1.4's chip) |
| equivalence, gate-level bench, structure, crossings, constraints | pass | pass (gate-level bench 24 of 24) | sign-off run 19 (release 1.4's chip) |
| clock tree, port skew, clock-pin slew at typical | a built tree, port registers near the mean, 150 ps | pass in every mode: slew 104.9 ps at most (`u_core/pair_data[18]`), port skew 0.789 ns at most against 1.2 ns (core_clk, shift and capture, slow) | sign-off run 19 (release 1.4's chip) |
| setup, recovery and hold in every mode and corner | slack at least 0 | setup +0.149 ns at slow, hold +0.092 ns at fast, 170,480 endpoints | sign-off run 19 (release 1.4's chip) |
| slew, load, fanout | Liberty's, fanout 8 | pass | sign-off run 19 (release 1.4's chip) |
| routing, antenna, grid, macros, DRC, LVS | clean | pass (DRC with the kit's 863 rules, no marker; LVS 24 of 24) | sign-off run 19 (release 1.4's chip) |
| static IR drop at peak | 1.6% | VDD 0.662%, VSS 0.673% | sign-off run 19 (release 1.4's chip) |
| drop and current density at 1.25 times peak | 24 mV a rail, 70% of the LEF limit | MISSED: drop VDD 9.92 mV, VSS 9.83 mV; current density 117.6% of that bar on one VSS Metal1 rail (77.4% on VDD) | `make power` after sign-off run 19 (release 1.4's chip) |
| scan shift, four-state reset, memory BIST on the routed netlist, pinout, views | pass | pass | `make signoff-checks` after sign-off run 19 (release 1.4's chip) |

Earlier releases are described in the release notes. Release 1.0 (commit
3786c87) passed sign-off run 10. Release 1.1 (per-entry access-address
error limit) is an ECO on release 1.0's chip, whose scripts and patches
stay in `eco/aa_errors` outside the build and CI and run at commit 66d194d.
Release 1.2 (commit fda2dfb) was laid out by routing run 14 and failed
sign-off run 17 on clock-pin slew. Release 1.3 (commit b02e513) was laid
out by routing run 16 and passed every check of sign-off run 18 and the
project's checks after it. Release 1.4 (commit f16ae4a) was laid out by
routing run 17 and passed every check of sign-off run 19 but the latency
spread, and failed the project's current-density check. The buffer move of
power probe 1 (its record gives the script) applies to that chip's final
database, built at commit 241a428, outside the build and CI; the flow's
rail current step takes its place. The model patch of run record
search 5 (`runs/search_5.patch`, outside the build) applies to commit
a2c888c, and its change is now part of the model and the RTL.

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
| `make acquisition` | the lane's search on the bit-exact lane model: every draw of the runs with the preamble's alternation under the rising ramp (6,080 clean packets at MAX_ERRORS 0, 6,048 at the model document's level, 1,200 at 150 kHz off at each modulation index of 0.45, 0.5 and 0.55, 800 drifting, 1,600 that follow a packet closely, and the 3,000 packets of draw 6 of the bench's noise case), and the first three draws of each ramp run, whose transmitter holds the first bit or sends the bare carrier under the ramp. A lost, misframed or late packet fails its run. |
| `make acquisition-full` | every draw of every run, sized so that a loss of 0.1% shows in each, and one in 30,000 at 150 kHz at the modulation index's ends and one in 45,000 with the addresses 0xF678E97C and 0x5DB330B7 and 100,000 at each modulation index at exactly 150 kHz with the first bit held (611,928 packets with the bench's noise draws 0 and 1 with the bare carrier); outside CI. Run record search 11 ran it in five parts side by side, 2 to 4 jobs each, on cached bins |
| `make acquisition-rtl` | the first draw of each run and thirteen harder draws (47 in all) through the RTL lane in the unit testbench's chain mode, which must receive every packet of each draw in the model's bin set. |
| `make final` | clock tree with the rail current step, global route with timing repair in every mode, detailed route, the ECO on the routed chip's extraction, GDS with seal ring and fill, and the final chip's rail current report |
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
| `scripts/` | the project's own checks (floorplan, scan shift, reset, current density), the clock report and census, and the fill; outside the build and CI, `receiver_draws.py` (draws of the bench's receiver cases at the pads, run records search 2, 3, 6 and 10) and `level_trace.py` (the level draws and their traces, run record level 1) |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, unit sections and design review |
| `eco/aa_errors/` | release 1.1's ECO on release 1.0: RTL, model and bench patches, its cases and unit bench, the logic difference and the ECO script; outside the build and CI, and run by `make signoff` at commit 66d194d |
| `runs/` | run table and records |
