# dunmurry-blerx

dunmurry-blerx is an all-channel Bluetooth LE receiver chip in IHP SG13G2. It
takes a 96 Msps complex ADC stream on a 12-bit DDR bus, splits it into 48 bins
of 2 MHz with a polyphase filter bank, demodulates all 40 BLE channels in
three time-shared lanes, and streams every packet out in 32-byte pages with a
time stamp, its CRC result and the IQ pairs of its constant tone extension.
The core runs at 144 MHz with 12 kit SRAMs inside a 64-pad ring. The
documents start at [doc/index.rst](doc/index.rst).

![routed chip](runs/route_6.png)

## Targets and measured results

The chip is not signed off. Its latest build is routing run 6, made by
`make signoff` from a clean clone (the build of commit 47d8143, whose later
commits change only records, documents and the ECO), and judged by
sign-off run 7, which ended in SIGNOFF FAIL: slack, electrical and DRC are
open, and clocks failed only on a pending row that its pass made stale. Routing run 5 (commit dcda6f3) showed that
the clock gate left open in routing run 4 is fixed: every class it had
failed passes. Every figure below names its run.

| target | specification's limit | measured | run |
|---|---|---|---|
| workload packets received | at least 40 | 40 | bench `test=workload`, sign-off 7 |
| workload cycles | at most 50,000 | 41,885 | bench `test=workload`, sign-off 7 |
| latency, ADC pad to stamp | at most 300 cycles | 115 to 116 | bench, sign-off 7 |
| latency spread over channels and lanes | at most 1 cycle | 0 (1 at most over the bench runs) | bench, sign-off 7 |
| bench runs | all pass | 17 of 17 items | sign-off 7 |
| mutants caught | 26 of 30, 14 of 20 | pass | sign-off 7 |
| coverage | 90% of lines and branches | pass | sign-off 7 |
| planned size | 32,000 cells (ceiling 64,000) | 68,072 synthesised, 15,304 flops | [route 4](runs/route_4.rst), [synthesis 2](runs/synth_2.rst) |
| outline (goal) | die at most 7,479,000 um2 | 2700 x 2770 um | floorplan check, route 6 |
| RTL against netlist, equivalence | pass | pass | [sign-off 7](runs/signoff_7.rst) |
| gate-level bench | pass | 24 of 24 | sign-off 7 |
| structure, crossings, constraints | pass | pass | sign-off 7 |
| setup at slow with OCV | slack at least 0 | -0.616 ns in func and bist, 24 endpoints of the page queue (open); ECO estimate -0.206 ns | sign-off 7, [ECO 3](runs/eco_3.rst) |
| recovery | slack at least 0 | met | sign-off 7 |
| hold at every corner | slack at least 0 | -0.0002 ns at fast, one scan input (open); ECO estimate +0.100 ns | sign-off 7, ECO 3 |
| port skew, clock-pin slew at typical | 1.2 ns, 150 ps | met | sign-off 7 |
| slew, load, fanout | Liberty's | 2, 2 and 2 pins over (open) | sign-off 7 |
| SRAM clock lead | about 1.0 ns at slow | 0.67 to 1.23 ns (mean 1.03) | [route 6](runs/route_6.rst) |
| routing, antenna, grid, macros | clean | pass | sign-off 7 |
| LVS | clean | pass | sign-off 7 |
| DRC | clean | 2 markers of TM1.b at two VSS pad stubs (open); density and slits clean | sign-off 7 |
| static IR drop at peak | 1.6% | VDD 0.613% (7.36 mV), VSS 0.607%; 211.6 mW on the workload | sign-off 7 |
| drop at 1.25 times peak | 24 mV a rail | VDD 9.21 mV, VSS 8.66 mV | `make power` on route 6, floorplan document, Power grid |
| DC current density at 1.25 times peak | 70% of the LEF limit | pass, worst a VDD Metal1 rail at 61% | `make power` on route 6 |
| scan shift simulation | pass | pass, 8 chains | by hand on route 6, sign-off 7 record |
| four-state reset simulation | pass | pass | by hand on route 6 |
| memory BIST on the routed netlist | every macro passes, a planted fault found | pass: all twelve clean, a stuck cell in L1B found alone | by hand on route 6 |
| pinout check | the document matches the layout | pass, 64 pads | by hand on route 6 |

What is closed: the RTL after freeze with its unit benches, the top-level
bench and its latency figure, mutants and coverage, the floorplan and its
design review, the grid fed from every supply pad (with stub stripes for
the slit rule), the clock tree plan (port skew, clock-pin slew and the SRAM
lead met; gates kept apart, far registers moved to leaves, clock buffers
held to 8 loads), the flow's wire RC fitted to the sign-off extraction
([RC fit 1](runs/rc_fit_1.rst)), timing repair on global-route parasitics
in every mode, recovery, antennas, equivalence, the gate-level bench,
power and drop at peak, LVS, the pinout table and its check, the ring
register map, the integration notes, the scan shift and reset simulations
and the memory BIST on the routed netlist.

What is open is listed in `signoff/pending`: setup in the page queue
(-0.616 ns) and a 0.2 ps hold miss, two slew, two load and two fanout pins,
and two TopMetal1 spacing markers at the VSS pad stubs. `make eco` repairs on the
routed chip's extraction; on routing run 6 its estimate clears hold and
takes setup to -0.206 ns with no class worse ([ECO 3](runs/eco_3.rst)), but
its route step had not finished, so it is not yet part of `make final`.
`make power` of routing run 6 passed inside its `make signoff`; the views
were still being built when these figures were taken. No
release has been made (doc/release.rst).

## Building and checking

The project needs the installed `signoff` command (the sign-off of every
check it names), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the CI set: case files against their generator, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | the top-level bench and its mutants through `signoff` |
| `make place` | synthesis, floorplan, power grid and global placement under `build/flow` |
| `make cases` | regenerates the bench cases in `tests/cases` from the reference model |
| `make final` | clock tree, global route with timing repair in every mode, detailed route, GDS with seal ring and fill |
| `make eco` | trial ECO on the routed database (not part of `make final`) |
| `make power` | static drop of each rail and current density at 1.25 times the workload's peak, from the sign-off run's power table |
| `make pinout` | the interface document's pinout table against the final layout (`make pinout-table` writes it) |
| `make bist_sim` | memory BIST through the ring on the routed netlist, clean and with one stuck cell |
| `make views` | hand-off views in `build/views`: GDS, LEF abstract, netlists, SPEF and Liberty of each corner, SDC of each mode |
| `make signoff` | rebuild to GDS, the whole sign-off run with its figures recorded in `runs/signoff.csv`, the project's own checks (scan shift simulation, four-state reset simulation, floorplan check), then power, pinout, BIST on the routed netlist and the views |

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
| `scripts/` | the project's own checks (floorplan, scan shift, reset, current density), the clock report and the fill |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, unit sections and design review |
| `runs/` | run table and records |
