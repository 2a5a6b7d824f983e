#!/usr/bin/env python3
"""Static IR drop and DC current density of blerx_chip at 1.25 times the workload's peak power."""
import argparse
import json
import os
import pathlib
import re
import struct
import subprocess
import sys
import time
import zlib

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
NETS = ("VDD", "VSS")
SUPPLY_VOLTS = 1.2
PIXEL_UM = 4.0

PSM_TCL = r"""
set net_name $::env(POWER_NET)
set work $::env(POWER_WORK)
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "no net $net_name in the database"
}

# Kit resistances
# The database holds the flow's set_layer_rc values, which serve timing only.
foreach {layer ohms} $::env(POWER_RESISTANCES) {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "layer $layer is not in the database"
  }
  $tech_layer setResistance $ohms
}

foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(POWER_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# Outline for the drop map
proc microns {box} {
  global dbu
  return [lmap value $box {expr {$value / double($dbu)}}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "DIE [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
puts "CORE [microns [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts "MACRO [$inst getName] [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
  }
}

# Cell powers
# Pads are left out, since their current does not pass through the core grid.
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set given 0.0
set pad_count 0
set pad_watts 0.0
set cells [open $::env(POWER_CELLS)]
while {[gets $cells line] >= 0} {
  lassign [split $line \t] name watts
  if {![dict exists $instances $name]} {
    error "instance $name of the power table is not in the database"
  }
  set inst [dict get $instances $name]
  set master [$inst getMaster]
  if {[$master isPad] || [$master getType] eq "COVER"} {
    incr pad_count
    set pad_watts [expr {$pad_watts + $watts}]
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set given [expr {$given + $watts}]
}
close $cells
puts "GIVEN $given"
puts "PADS $pad_count $pad_watts"

proc placed {transform x0 y0 x1 y1} {
  set low [odb::new_Point $x0 $y0]
  set high [odb::new_Point $x1 $y1]
  $transform apply $low
  $transform apply $high
  return [list [expr {min([$low getX], [$high getX])}] [expr {min([$low getY], [$high getY])}] \
    [expr {max([$low getX], [$high getX])}] [expr {max([$low getY], [$high getY])}]]
}

# Pad ring bus
# The solver joins every shape of a cell's supply pin into one node, so the
# pad cells as they stand would carry current along the pad ring at no
# resistance. Their bus becomes plain TopMetal1 wire instead. Every pad
# cell straps the bus's Metal3, Metal4, Metal5 and TopMetal1 with via
# arrays, so the wire is widened away from the core until it conducts as
# much as all of them. A corner cell turns the bus inside its outline, so
# its piece is the box around its pin shapes.
set feed [$tech findLayer TopMetal1]
set bus [odb::dbSWire_create $net ROUTED]
set sources {}
set pad_pins {}
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getType] eq "COVER"} {
    lappend pad_pins $iterm
    continue
  }
  if {![$master isPad]} {
    continue
  }
  lappend pad_pins $iterm
  set half [expr {[$master getHeight] / 2}]
  set bond_side 0
  set boxes {}
  set conductance 0.0
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {[$shape yMax] <= $half} {
        set bond_side 1
        continue
      }
      if {$layer eq $feed} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      if {[$layer getRoutingLevel] > 0 && [$shape xMin] == 0 && [$shape xMax] == [$master getWidth]} {
        set conductance [expr {$conductance + ([$shape yMax] - [$shape yMin]) / [$layer getResistance]}]
      }
    }
  }
  if {$boxes eq {}} {
    error "[$inst getName] has no $net_name pin on TopMetal1 on its core side"
  }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  if {[llength $boxes] == 1 && $x0 == 0 && $x1 == [$master getWidth]} {
    set y0 [expr {round($y1 - $conductance * [$feed getResistance])}]
  } else {
    set x0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
  }
  set box [placed [$inst getTransform] $x0 $y0 $x1 $y1]
  odb::dbSBox_create $bus $feed {*}$box STRIPE
  if {$bond_side} {
    lappend sources [$inst getName] $box
    puts "SOURCE [$inst getName] [microns $box] [expr {$conductance * [$feed getResistance] / $dbu}]"
  }
}
if {$sources eq {}} {
  error "no supply pad brings $net_name in"
}

# Supply pads' core-side pins as the only sources
foreach bterm [$net getBTerms] {
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  error "$net_name has no port"
}
set pin [odb::dbBPin_create $port]
foreach {name box} $sources {
  odb::dbBox_create $pin $feed {*}$box
}
$pin setPlacementStatus FIRM

# The current-density script reads this copy, with the pad cells still on the net.
write_db $work/$net_name.odb

foreach iterm $pad_pins {
  $iterm disconnect
}
analyze_power_grid -net $net_name -voltage_file $work/$net_name.voltage.csv \
  -enable_em -em_outfile $work/$net_name.current.csv -error_file $work/$net_name.errors.txt
puts "ANALYSIS FINISHED"
"""


class InputError(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise InputError(f"missing file {path}")
    return path.read_text().splitlines()


def read_instances(path):
    lines = read_lines(path)
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise InputError(f"{path}: unexpected header")
    powers = {}
    cells = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read: {line}")
        if fields[0] in powers:
            raise InputError(f"{path}:{number}: instance {fields[0]} given twice")
        powers[fields[0]] = values[3]
        cells[fields[0]] = fields[1]
    if not powers:
        raise InputError(f"{path}: no instances")
    return powers, cells


# Power groups by cell and instance name
# The clock network is every cell that the tree builder named, with the clock
# gates. Hold delay cells count as logic.
GROUPS = (
    ("SRAMs", lambda name, cell: cell.startswith("RM_IHPSG13_")),
    ("pad cells", lambda name, cell: cell.startswith("sg13g2_IOPad")),
    ("clock network", lambda name, cell: re.match(r"(clkbuf_|clkload[0-9])", name) is not None
     or re.match(r"sg13g2_s?lgcp_", cell) is not None),
    ("flip-flops and latches", lambda name, cell: re.match(r"sg13g2_(s?df|dl[hl])", cell) is not None),
    ("other logic", lambda name, cell: True),
)


def group_powers(powers, cells):
    totals = {group: [0.0, 0] for group, _ in GROUPS}
    for name, watts in powers.items():
        group = next(group for group, test in GROUPS if test(name, cells[name]))
        totals[group][0] += watts
        totals[group][1] += 1
    return totals


def read_power_log(path):
    pins = None
    finished = False
    for number, line in enumerate(read_lines(path), start=1):
        match = re.fullmatch(r"PINS (\d+)", line)
        if match:
            pins = int(match.group(1))
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise InputError(f"{path}:{number}: cannot read: {line}")
    if pins is None or not finished:
        raise InputError(f"{path}: no pin count or the power script did not finish")
    return pins


def read_report(path):
    if not path.is_file():
        raise InputError(f"missing file {path}")
    report = json.loads(path.read_text())
    try:
        power_mw = report["figures"]["power_mw"]
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
        annotated = {item["name"]: item for item in report["checks"]["power"]["items"]}["annotated"]["text"]
    except (KeyError, TypeError):
        raise InputError(f"{path}: no power figure, annotation item or drop items")
    match = re.fullmatch(r"([\d.]+) % \(at least [\d.]+\), of (\d+) pins", annotated)
    if not match:
        raise InputError(f"{path}: cannot read the annotation item: {annotated}")
    signoff = {"power_mw": power_mw, "annotated_pct": float(match.group(1)), "pins": int(match.group(2))}
    for net in NETS:
        item = items.get(f"drop/{net}")
        text = item["text"] if item else ""
        match = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", text)
        if not match:
            raise InputError(f"{path}: cannot read the drop item of {net}: {text}")
        signoff[net] = {"pct": float(match.group(1)), "limit_pct": float(match.group(2)),
                        "mv": float(match.group(3)), "instance": match.group(4),
                        "x": float(match.group(5)), "y": float(match.group(6)), "status": item["status"]}
    return signoff


def read_resistances(lef):
    """Sheet resistance of each routing layer and cut resistance of each via layer."""
    ohms = {}
    layer = None
    for line in read_lines(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
            layer = words[1]
        elif words[:1] == ["END"] and layer and words[1:2] == [layer]:
            layer = None
        elif layer and words[:1] == ["RESISTANCE"]:
            ohms[layer] = words[2] if words[1] == "RPERSQ" else words[1]
    for name in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                 "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]:
        if name not in ohms or float(ohms[name]) <= 0:
            raise InputError(f"{lef}: no resistance for {name}")
    return ohms


def read_analysis(net, work, log):
    """Figures of one net's run: its own lines, the solver's report and the pins' voltages."""
    result = {"sources": [], "macros": []}
    for line in log.splitlines():
        words = line.split()
        if line.startswith(("[WARNING", "[ERROR")):
            raise InputError(f"{net}: the drop analysis warned: {line}")
        if words[:1] == ["SOURCE"]:
            result["sources"].append((words[1], [float(value) for value in words[2:6]]))
            result["bus_um"] = float(words[6])
        elif words[:1] in (["DIE"], ["CORE"]):
            result[words[0].lower()] = [float(value) for value in words[1:5]]
        elif words[:1] == ["MACRO"]:
            result["macros"].append([float(value) for value in words[2:6]])
        elif words[:1] == ["GIVEN"]:
            result["given_w"] = float(words[1])
        elif words[:1] == ["PADS"]:
            result["pad_count"], result["pad_w"] = int(words[1]), float(words[2])
        elif line.startswith("Total power"):
            result["solver_w"] = float(line.split(":")[1].split()[0])
        elif line.startswith("Worstcase IR drop"):
            result["solver_drop_v"] = float(line.split(":")[1].split()[0])
        elif line.startswith("Maximum current"):
            result["max_current_a"] = float(line.split(":")[1].split()[0])
    missing = [key for key in ("die", "core", "given_w", "pad_count", "solver_w", "solver_drop_v")
               if key not in result]
    if missing or "ANALYSIS FINISHED" not in log:
        raise InputError(f"{net}: the drop analysis did not finish ({' '.join(missing)} missing)")

    path = work / f"{net}.voltage.csv"
    lines = read_lines(path)
    if not lines or lines[0] != "Instance,Terminal,Layer,X location,Y location,Voltage":
        raise InputError(f"{path}: unexpected header")
    names = []
    values = np.zeros((len(lines) - 1, 3))
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        try:
            if len(fields) != 6:
                raise ValueError
            values[number - 2] = [float(fields[3]), float(fields[4]), float(fields[5])]
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read: {line}")
        names.append(fields[0])
    if len(names) == 0:
        raise InputError(f"{path}: no pins")
    result["names"] = names
    result["points"] = values[:, :2]
    result["drop_mv"] = 1000.0 * ((SUPPLY_VOLTS - values[:, 2]) if net == "VDD" else values[:, 2])
    return result


def edge_of(box, core):
    if box[2] <= core[0]:
        return "west"
    if box[0] >= core[2]:
        return "east"
    if box[3] <= core[1]:
        return "south"
    return "north"


def colour(fraction):
    stops = np.array([0.0, 0.25, 0.5, 0.75, 1.0])
    colours = np.array([[40, 20, 90], [40, 110, 230], [30, 200, 150], [240, 200, 40], [210, 40, 20]])
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, stops, colours[:, k]) for k in range(3)], axis=-1).astype(np.uint8)


def write_png(path, image, text):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    notes = b"".join(chunk(b"tEXt", key.encode() + b"\x00" + value.encode()) for key, value in text.items())
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + notes
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def drop_map(net, result, scale, limit_mv, path):
    """Worst drop of the pins in each 4 um square, north up, with a scale bar from 0 to the limit."""
    die = result["die"]
    width = int(np.ceil((die[2] - die[0]) / PIXEL_UM))
    height = int(np.ceil((die[3] - die[1]) / PIXEL_UM))
    worst = np.full((height, width), -1.0)
    column = np.clip(((result["points"][:, 0] - die[0]) / PIXEL_UM).astype(int), 0, width - 1)
    row = np.clip(((die[3] - result["points"][:, 1]) / PIXEL_UM).astype(int), 0, height - 1)
    np.maximum.at(worst, (row, column), result["drop_mv"])

    # Close the gaps between cell rows, which are about one square apart
    for _ in range(2):
        padded = np.pad(worst, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:height + 1 + dy, 1 + dx:width + 1 + dx]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        worst = np.where(worst < 0, around, worst)

    image = np.full((height, width + 40, 3), 255, dtype=np.uint8)
    image[:, :width] = 45
    seen = worst >= 0
    image[:, :width][seen] = colour(worst[seen] / limit_mv)
    image[:, :width][worst > limit_mv] = [255, 0, 255]

    def outline(box, shade):
        x0, x1 = [int((value - die[0]) / PIXEL_UM) for value in (box[0], box[2])]
        y0, y1 = [int((die[3] - value) / PIXEL_UM) for value in (box[3], box[1])]
        x1, y1 = min(x1, width - 1), min(y1, height - 1)
        image[y0:y1 + 1, [x0, x1]] = shade
        image[[y0, y1], x0:x1 + 1] = shade

    outline(result["core"], [200, 200, 200])
    for box in result["macros"]:
        outline(box, [150, 150, 150])
    for _, box in result["sources"]:
        x0, x1 = [int((value - die[0]) / PIXEL_UM) for value in (box[0], box[2])]
        y0, y1 = [int((die[3] - value) / PIXEL_UM) for value in (box[3], box[1])]
        image[y0:y1 + 1, x0:x1 + 1] = 255

    # Scale bar, 0 at the bottom and the limit at the top
    bar = colour(np.linspace(1.0, 0.0, height - 20))
    image[10:height - 10, width + 12:width + 32] = bar[:, None, :]
    write_png(path, image, {
        "Title": f"blerx_chip {net} static drop at {scale:g} times peak power",
        "Description": f"worst drop of the cell pins in each {PIXEL_UM:g} um square, scale 0 to {limit_mv:g} mV,"
                       " magenta over the limit, supply pads white, macros outlined",
        "Software": "generated by scripts/power_integrity.py"})


def run(command, **kwargs):
    return subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, **kwargs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--signoff-dir", required=True, help="folder of the whole sign-off run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-mv", type=float, default=24.0)
    parser.add_argument("--lef", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/"
                                                            "sg13g2_tech.lef"))
    args = parser.parse_args()
    started = time.time()
    signoff_dir = pathlib.Path(args.signoff_dir)
    work = pathlib.Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    failures = []

    try:
        # Peak power of the sign-off run
        powers, cells = read_instances(signoff_dir / "power" / "instances.tsv")
        pins = read_power_log(signoff_dir / "power" / "power.log")
        unannotated = [line for line in read_lines(signoff_dir / "power" / "unannotated.txt") if line.strip()]
        signoff = read_report(signoff_dir / "report.json")
        if not pathlib.Path(args.odb).is_file():
            raise InputError(f"missing file {args.odb}")
        ohms = read_resistances(pathlib.Path(args.lef))
        peak_mw = 1000.0 * sum(powers.values())
        if abs(peak_mw - signoff["power_mw"]) > 1e-3 * signoff["power_mw"]:
            raise InputError(f"instances.tsv adds up to {peak_mw:.3f} mW,"
                             f" the report gives {signoff['power_mw']:.3f} mW")
        if pins != signoff["pins"]:
            raise InputError(f"power.log counts {pins} pins, the report {signoff['pins']}")
        share = 100.0 * (pins - len(unannotated)) / pins
        lines.append(f"peak power {peak_mw:.2f} mW on the sign-off workload run, {len(powers)} instances,"
                     f" {share:.2f}% of {pins} pins annotated ({len(unannotated)} not)")
        lines.append(f"analysed at {args.scale:g} times peak: {args.scale * peak_mw:.2f} mW,"
                     f" limit {args.limit_mv:g} mV per rail ({100 * args.limit_mv / 1000 / SUPPLY_VOLTS:.1f}%"
                     f" of {SUPPLY_VOLTS} V)")
        for group, (watts, count) in group_powers(powers, cells).items():
            lines.append(f"  {group}: {1000 * watts:.2f} mW in {count} instances"
                         f" ({100 * watts / sum(powers.values()):.1f}%)")

        # Drop analysis of each net, both at once on one thread each
        table = work / "cells.tsv"
        table.write_text("".join(f"{name}\t{args.scale * watts:.6e}\n" for name, watts in powers.items()))
        script = work / "drop.tcl"
        script.write_text(PSM_TCL)
        environment = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1",
                           POWER_ODB=os.path.abspath(args.odb), POWER_WORK=str(work), POWER_CELLS=str(table),
                           POWER_VOLTS=str(SUPPLY_VOLTS),
                           POWER_RESISTANCES=" ".join(f"{layer} {value}" for layer, value in ohms.items()))
        for net in NETS:
            for kind in ("voltage.csv", "current.csv", "odb", "log", "tcl", "current_density.txt"):
                (work / f"{net}.{kind}").unlink(missing_ok=True)
        jobs = {net: run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                         env=dict(environment, POWER_NET=net), cwd=work) for net in NETS}
        results = {}
        for net, job in jobs.items():
            log = job.communicate()[0]
            (work / f"{net}.log").write_text(log)
            if job.returncode != 0:
                raise InputError(f"{net}: openroad failed, see {work / f'{net}.log'}:\n{log[-1500:]}")
            results[net] = read_analysis(net, work, log)

        for net in NETS:
            result = results[net]
            if abs(result["solver_w"] - result["given_w"]) > 0.01 * result["given_w"]:
                failures.append(f"{net}: the solver saw {1000 * result['solver_w']:.2f} mW of the"
                                f" {1000 * result['given_w']:.2f} mW given")
            edges = {}
            for name, box in result["sources"]:
                edges.setdefault(edge_of(box, result["core"]), []).append(name)
            drops = result["drop_mv"]
            top = int(np.argmax(drops))
            powered = np.array([powers.get(name.replace("\\", ""), 0.0) > 0 for name in result["names"]])
            cell = int(np.flatnonzero(powered)[np.argmax(drops[powered])])
            cell_name = result["names"][cell]
            cell_type = cells.get(cell_name.replace("\\", ""), "unknown cell")
            verdict = "pass" if drops[top] <= args.limit_mv else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{net} drop {drops[top]:.2f} mV over {args.limit_mv:g} mV")
            lines.append(f"{net}: {len(result['sources'])} supply pads ("
                         + ", ".join(f"{edge} {len(names)}" for edge, names in sorted(edges.items())) + ");"
                         f" {1000 * result['given_w']:.2f} mW in {len(powers) - result['pad_count']} instances,"
                         f" {result['pad_count']} pad ring instances ({1000 * result['pad_w']:.2f} mW) left out;"
                         f" pad ring bus as {result['bus_um']:.2f} um of TopMetal1")
            lines.append(f"{net} drop {drops[top]:.2f} mV ({100 * drops[top] / 1000 / SUPPLY_VOLTS:.3f}%)"
                         f" {verdict}, worst pin {result['names'][top]} at ({result['points'][top][0]:.2f},"
                         f" {result['points'][top][1]:.2f}); worst powered cell {cell_name}"
                         f" ({cell_type}) {drops[cell]:.2f} mV at"
                         f" ({result['points'][cell][0]:.2f}, {result['points'][cell][1]:.2f});"
                         f" mean {drops.mean():.2f} mV; largest segment current"
                         f" {1000 * result.get('max_current_a', float('nan')):.1f} mA")
            picture = work / f"drop_{net.lower()}.png"
            drop_map(net, result, args.scale, args.limit_mv, picture)
            lines.append(f"{net} drop map {picture}")
            item = signoff[net]
            lines.append(f"{net} sign-off ir at peak: {item['mv']:.1f} mV ({item['pct']:.3f}%,"
                         f" bar {item['limit_pct']:g}%) {item['status']}, at {item['instance']}"
                         f" ({item['x']}, {item['y']})")

        # Current density of each net on its own currents
        powers_tcl = ("set ::so::watts [list "
                      + " ".join(f'"{name}" "{args.scale * watts:.6e}"' for name, watts in powers.items()) + "]\n")
        for net in NETS:
            # current_density.py reads the cell powers in the form of the sign-off drop analysis' script.
            (work / f"{net}.tcl").write_text(f'set ::so::volts "{SUPPLY_VOLTS}"\n' + powers_tcl)
        density = {net: run([sys.executable, str(ROOT / "scripts" / "current_density.py"), "--odb",
                             str(work / f"{net}.odb"), "--current-dir", str(work), "--nets", net,
                             "--scale", "1.0", "--report", str(work / f"{net}.current_density.txt"),
                             "--work", str(work / f"{net}.shapes")],
                            env=dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1")) for net in NETS}
        for net, job in density.items():
            output = job.communicate()[0]
            report = work / f"{net}.current_density.txt"
            if job.returncode != 0 or not report.is_file():
                failures.append(f"{net}: current density failed, see {report}")
            text = report.read_text() if report.is_file() else output[-3000:]
            lines.append(f"{net} current density at {args.scale:g} times peak (scripts/current_density.py):")
            lines.extend("  " + line for line in text.splitlines())
    except InputError as error:
        failures.append(str(error))

    verdict = "FAIL" if failures else "PASS"
    lines.extend("FAIL " + failure for failure in failures)
    lines.append(f"POWER INTEGRITY {verdict} in {time.time() - started:.0f} s")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    (work / "power_integrity.txt").write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
