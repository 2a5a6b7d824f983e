# dunmurry-blerx

dunmurry-blerx is an all-channel Bluetooth LE receiver chip in IHP SG13G2. It
takes a 96 Msps complex ADC stream on a 12-bit DDR bus, splits it into 48 bins
of 2 MHz with a polyphase filter bank, demodulates all 40 BLE channels in
three time-shared lanes, and streams every packet out in 32-byte pages with a
time stamp, its CRC result and the IQ pairs of its constant tone extension.
The core runs at 144 MHz with 12 kit SRAMs inside a 64-pad ring. The
documents start at [doc/index.rst](doc/index.rst).

![routed chip](runs/route_3.png)

## Targets and measured results

The RTL is frozen at commit a4bc115 (specification, section RTL freeze):
synthesis gives 69,312 cells (67,218 without its buffers, 15,126 flops), and
the floorplan's core is 1968.96 x 2037.42 um in a die of 2700 x 2770 um. The
bench figures come from that commit and were seen again in CI on commit
b259758. The chip is not signed off. The routed figures come from the
release build of the frozen RTL ([route 3](runs/route_3.rst)) and its whole
`make signoff` run from a clean clone at commit d94cc51, whose flow is that
of this commit ([sign-off run 3](runs/signoff_3.rst), figures in
`runs/signoff.csv`). An ECO stage on the routed database was tried inside
`make final` once ([ECO 1](runs/eco_1.rst), [sign-off run 4](runs/signoff_4.rst))
and taken out again, since it made setup and slew worse. The design is
flat, so flat timing is the sign-off timing.

| target | specification's limit | measured | run |
|---|---|---|---|
| workload packets received | at least 40 | 40 | bench `test=workload` |
| workload cycles | at most 50,000 | 41,866 | bench `test=workload` |
| latency, ADC pad to stamp | at most 300 cycles | 300 | bench `test=workload` |
| latency spread over channels and lanes | at most 1 cycle | 36 (open) | bench `test=workload` |
| bench runs | all pass | 12 of 12 (17 of 17 items) | `signoff --only bench` |
| mutants caught | 26 of 30, 14 of 20 | pass | `signoff --only mutants` |
| coverage | 90% of lines and branches | pass (99.2%, 98.8% at commit b3e1e7f) | `signoff --only coverage` |
| RTL against netlist, equivalence | pass | pass | [sign-off 3](runs/signoff_3.rst) |
| gate-level bench | pass | 24 of 24 | [sign-off 3](runs/signoff_3.rst) |
| structure, crossings, grid, macros | pass | pass | [sign-off 3](runs/signoff_3.rst) |
| macro area | at least 691,000 um2 | 691,252 um2 | [place 6](runs/place_6.rst) |
| planned size | 32,000 cells (ceiling 64,000) | 69,312 synthesised | specification, Planned size |
| setup at slow with OCV | slack at least 0 | -1.637 ns in func (BIST bus into an SRAM collar), -1.152 ns in bist (open) | [sign-off 3](runs/signoff_3.rst) |
| recovery | slack at least 0 | -1.189 ns, core reset into lane 1 (open) | [sign-off 3](runs/signoff_3.rst) |
| hold at every corner | slack at least 0 | -0.082 ns func fast, -0.841 ns shift and capture slow (open) | [sign-off 3](runs/signoff_3.rst) |
| clock-pin slew, port skew | 150 ps, 1.2 ns | 131 ps; 1.471 ns on ADC capture flops in shift (open) | [sign-off 3](runs/signoff_3.rst) |
| slew and load | Liberty's | up to 2.20 ns at SRAM BIST address pins, 334 pins (open) | [sign-off 3](runs/signoff_3.rst) |
| SRAM clock lead | about 1.0 ns slow | 0.78 to 1.10 ns | [route 3](runs/route_3.rst) |
| utilisation | 53% | 53% at global placement, 62.3% routed | [sign-off 2](runs/signoff_2.rst) |
| static IR drop | 1.6% at peak | pass (216.7 mW), all twelve supply pads feeding; 1.263% in [sign-off 2](runs/signoff_2.rst) | [sign-off 3](runs/signoff_3.rst) |
| DC current density at 1.25 times peak | 70% of the LEF limit | straps, vias and pads within their limits; 3,277 Metal1 items over, which the analysis' model of supply pins makes up (open) | [sign-off 3](runs/signoff_3.rst) |
| routing, top signal layer | clean | pass | [sign-off 3](runs/signoff_3.rst) |
| antenna | pass | 1 net on Metal3 at ratio 381.8 (open) | [sign-off 3](runs/signoff_3.rst) |
| DRC | clean | M2Fil.h only, three 800 um Metal2 windows at 24.1% to 24.9% (open) | [sign-off 3](runs/signoff_3.rst), [fill 2](runs/fill_2.rst) |
| LVS | clean | pass | [sign-off 3](runs/signoff_3.rst) |

What is closed: the full-size RTL with its unit benches, the top-level bench
with the workload figures, mutants and coverage, the RTL comparison and
equivalence, the constraints of all four modes, the floorplan, pad ring and
power grid fed at every supply pad, scan with its shift simulation, the
four-state reset simulation, the clock tree with its SRAM clock lead, LVS,
and one `make signoff` from a clean checkout that built the routed, sealed
and filled GDS and the complete sign-off report in every mode (sign-off run
3). The project's scripts (floorplan, utilisation and pad check, scan shift
simulation, four-state reset simulation, current density) have each been
seen to fail on a bad input.

What is open is listed in `signoff/pending`: setup and recovery at slow on
long BIST, reset and collar nets, hold at fast in func and hold of the
tester inputs in shift and capture, port skew in shift, slew and load on
the SRAM BIST nets, one antenna net, three Metal2 density windows, the
Metal1 figures of the current-density script, and the latency spread. The
flow repairs timing only on placement parasitics. `make eco` (not part of
`make final`) repairs on the routed chip's SPEF: it brought recovery from -1.189 to -0.206 ns and fixed func
hold and the antenna net but left the nets it split without parasitics, and
setup fell to -5.760 ns (sign-off run 4). It also does not see the test
modes' hold misses, which a session with the shift mode's constraints
alone repaired with 21 buffers before routing (ECO 1).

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
| `make final` | clock tree, routing, GDS with seal ring and fill |
| `make eco` | trial ECO on the routed database (not part of `make final`, see ECO 1) |
| `make signoff` | rebuild to GDS, the whole sign-off run with its figures recorded in `runs/signoff.csv`, and the project's own checks (current density, scan shift simulation, four-state reset simulation, floorplan check) |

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
