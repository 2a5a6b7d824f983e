# dunmurry-blerx

dunmurry-blerx is an all-channel Bluetooth LE receiver chip in IHP SG13G2. It
takes a 96 Msps complex ADC stream on a 12-bit DDR bus, splits it into 48 bins
of 2 MHz with a polyphase filter bank, demodulates all 40 BLE channels in
three time-shared lanes, and streams every packet out in 32-byte pages with a
time stamp, its CRC result and the IQ pairs of its constant tone extension.
The core runs at 144 MHz with 12 kit SRAMs inside a 64-pad ring. The
documents start at [doc/index.rst](doc/index.rst).

![routed chip](runs/route_7.png)

## Targets and measured results

The chip is not signed off. Its latest build is routing run 7, made by
`make signoff` from a clean clone (the build of commit 8f74114; the later
commits change only the ECO, which is not part of `make final`, records and
documents), and judged by sign-off run 8, which ended in SIGNOFF FAIL:
setup (-0.185 ns in the page queue) and three electrical pins are open; DRC
is clean and failed only on its stale pending row; the mutants check failed
on a repeat run that left an empty log while the machine was overloaded,
and passed when run again alone on the same chip. Every figure below names
its run.

| target | specification's limit | measured | run |
|---|---|---|---|
| workload packets received | at least 40 | 40 | bench `test=workload`, sign-off 8 |
| workload cycles | at most 50,000 | 41,885 | bench `test=workload`, sign-off 8 |
| latency, ADC pad to stamp | at most 300 cycles | 115 to 116 | bench, sign-off 8 |
| latency spread over channels and lanes | at most 1 cycle | 0 (1 at most over the bench runs) | bench, sign-off 8 |
| bench runs | all pass | 17 of 17 items | sign-off 8 |
| mutants caught | 26 of 30, 14 of 20 | error in sign-off 8 (a repeat run left an empty log under load); pass when run again alone | [sign-off 8](runs/signoff_8.rst) |
| coverage | 90% of lines and branches | 99.3% of lines, 98.9% of branches | sign-off 8 |
| planned size | 32,000 cells (ceiling 64,000) | 68,040 synthesised, 15,304 flops | sign-off 8, [synthesis 2](runs/synth_2.rst) |
| outline (goal) | die at most 7,479,000 um2 | 2700 x 2770 um | sign-off 8 |
| RTL against netlist, equivalence | pass | pass | sign-off 8 |
| gate-level bench | pass | 24 of 24 | sign-off 8 |
| structure, crossings, constraints, clocks | pass | pass | sign-off 8 |
| setup at slow with OCV | slack at least 0 | -0.185 ns in func and bist, 5 endpoints of the page queue (open); ECO 4: +0.048 ns after routing on its own extraction, and `slack` passes in its sign-off run | sign-off 8, [ECO 4](runs/eco_4.rst) |
| recovery | slack at least 0 | met | sign-off 8 |
| hold at every corner | slack at least 0 | met, +0.026 ns at fast | sign-off 8 |
| port skew, clock-pin slew at typical | 1.2 ns, 150 ps | met | sign-off 8 |
| slew, load, fanout | Liberty's | 1 slew pin at fast, 2 load pins at slow (open), fanout met | sign-off 8 |
| SRAM clock lead | about 1.0 ns at slow | 0.62 to 1.18 ns (mean 1.00) | [route 7](runs/route_7.rst) |
| routing, antenna, grid, macros | clean | pass | sign-off 8 |
| LVS | clean | pass | sign-off 8 |
| DRC | clean | clean (the two TM1.b markers of sign-off 7 are gone) | sign-off 8 |
| static IR drop at peak | 1.6% | VDD 0.623% (7.47 mV), VSS 0.608%; 211.6 mW on the workload | sign-off 8 |
| drop at 1.25 times peak | 24 mV a rail | VDD 9.32 mV, VSS 8.80 mV | `make power` in sign-off 8's `make signoff`, floorplan document, Power grid |
| DC current density at 1.25 times peak | 70% of the LEF limit | pass, worst a VDD Metal1 rail at 74% of that bar | `make power`, same run |
| scan shift simulation | pass | pass, 8 chains | `make signoff`, route 7 |
| four-state reset simulation | pass | pass | `make signoff`, route 7 |
| memory BIST on the routed netlist | every macro passes, a planted fault found | pass: all twelve clean, a stuck cell in L1B found alone | `make signoff`, route 7 |
| pinout check | the document matches the layout | pass, 64 pads | `make signoff`, route 7 |
| hand-off views | built | built | `make signoff`, route 7 |

What is closed: the RTL after freeze with its unit benches, the top-level
bench and its latency figure, coverage, the floorplan and its design
review, the grid fed from every supply pad (stub stripes for the slit rule,
clear of their own net's straps), the clock tree plan (port skew, clock-pin
slew and the SRAM lead met; gates kept apart, far registers moved to
leaves, clock buffers and the ADC test clock's inverters held to 8 loads),
the flow's wire RC fitted to the sign-off extraction
([RC fit 1](runs/rc_fit_1.rst)), timing repair on global-route parasitics
in every mode with fanout repair, hold, recovery, antennas, DRC,
equivalence, the gate-level bench, power and drop at peak and at 1.25 times
peak, current density, LVS, the pinout table and its check, the ring
register map, the integration notes, the scan shift and reset simulations,
the memory BIST on the routed netlist and the views.

What is open is listed in `signoff/pending`: setup in the page queue
(-0.185 ns on 5 endpoints), two load pins (a CRC table flop at 320 fF, an
SRAM output at 66.5 fF) and one slew pin at fast (an SRAM byte-mask pin on
a long tie net). `make eco` repairs on the routed chip's extraction; on
routing run 7, routed and extracted again, it meets setup (+0.048 ns) and
clears those three pins with no class worse, but another SRAM output came
out at 68.3 fF against 64 ([ECO 4](runs/eco_4.rst)). Its sign-off run
passed slack, LVS, the gate-level bench and mutants and left that one pin
in electrical; eight of its nine DRC decks had ended clean and the last was running when these figures were taken. ECO 5 buffers SRAM outputs over 80%
of that limit too and was running. The ECO is not yet part of `make
final`. The
mutants item must pass in a clean `make signoff`. No release has been made
(doc/release.rst).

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
| `make final` | clock tree, global route with timing repair in every mode, detailed route, the ECO on the routed chip's extraction, GDS with seal ring and fill |
| `make eco` | the ECO on the routed database alone (the last stage of `make final`) |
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
