#!/usr/bin/env python3
"""Logic difference of a patched synthesis against a placed chip.

Reads the patched synthesis, flattened to JSON with '/' between levels, and
the cell and net names of the chip's database. The ECO names its new
registers. An endpoint whose input cone reaches a new register has changed.
The change list holds every cell of those cones, the new registers, how each
of their pins joins the chip, and the data pins that move to a new net. A
cone stops at a named net that the chip has and that reaches no new
register, so logic that did not change is not built twice.
"""
import argparse
import fnmatch
import json
import pathlib
import re
import sys

# Cells that end a cone: flops, latches, clock gates, pads and macros
REGISTER = re.compile(r"^sg13g2_s?df")
ENDING_CELL = re.compile(r"^(sg13g2_(s?df|dl|s?lgcp|IOPad)|RM_IHPSG13)")
# Names that synthesis numbers afresh in every run
NUMBERED = re.compile(r"(^|[/.])_\d+_$")


def fail(message):
    sys.exit(f"cone: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="flattened synthesis, Yosys JSON")
parser.add_argument("--chip-cells", required=True, help="instance name and master of each chip cell")
parser.add_argument("--chip-nets", required=True, help="net names of the chip")
parser.add_argument("--new", required=True, action="append", help="name pattern of new registers")
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

design = json.loads(pathlib.Path(arguments.netlist).read_text())
modules = design["modules"]
if "blerx_chip" not in modules:
    fail("no module blerx_chip in the netlist")
top = modules["blerx_chip"]
for name, module in modules.items():
    if name != "blerx_chip" and module.get("cells") and not module.get("attributes", {}).get("blackbox"):
        fail(f"module {name} was not flattened")

chip_cells = {}
for line in pathlib.Path(arguments.chip_cells).read_text().splitlines():
    fields = line.split()
    if len(fields) != 2:
        fail(f"unparsed line in {arguments.chip_cells}: {line}")
    chip_cells[fields[0].replace("\\", "")] = fields[1]

chip_nets = set(line.replace("\\", "") for line in pathlib.Path(arguments.chip_nets).read_text().split())

# Net names, drivers and loads
net_names = {}
for name, record in top["netnames"].items():
    for bit in record["bits"]:
        if isinstance(bit, int):
            hidden = record.get("hide_name", 0)
            if bit not in net_names or (net_names[bit][1] and not hidden):
                net_names[bit] = (name, hidden)

drivers = {}
loads = {}
cells = {name: cell for name, cell in top["cells"].items() if cell["type"] != "$scopeinfo"}
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        direction = cell["port_directions"].get(pin)
        if direction is None:
            fail(f"{name} ({cell['type']}) has pin {pin} without a direction")
        for bit in bits:
            if not isinstance(bit, int):
                fail(f"{name}/{pin} is tied to a constant {bit}, which the ECO does not place")
            if direction == "output":
                drivers[bit] = (name, pin)
            else:
                loads.setdefault(bit, []).append((name, pin))
for name, port in top["ports"].items():
    for bit in port["bits"]:
        if port["direction"] == "input":
            drivers[bit] = (f"port:{name}", None)


def ends_cone(cell_name):
    if cell_name.startswith("port:"):
        return True
    return bool(ENDING_CELL.match(cells[cell_name]["type"]))


def single_bit(cell_name, pin):
    bits = cells[cell_name]["connections"][pin]
    if len(bits) != 1:
        fail(f"{cell_name}/{pin} is {len(bits)} bits wide")
    return bits[0]


reaching = {}


def reaches_new(bit):
    """Whether a net's input cone holds a new register, without recursion"""
    pending = [bit]
    while pending:
        net = pending[-1]
        if net in reaching:
            pending.pop()
            continue
        cell_name, _ = drivers[net]
        if cell_name in new_set:
            reaching[net] = True
        elif ends_cone(cell_name):
            reaching[net] = False
        else:
            cell = cells[cell_name]
            inputs = [b for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input" for b in bits]
            unknown = [b for b in inputs if b not in reaching]
            if unknown:
                pending.extend(unknown)
                continue
            reaching[net] = any(reaching[b] for b in inputs)
        pending.pop()
    return reaching[bit]


def kept_net(bit):
    """The chip's name of a net that the change can read as it is"""
    name, hidden = net_names.get(bit, ("", 1))
    if hidden or NUMBERED.search(name) or name not in chip_nets or reaches_new(bit):
        return None
    return name


def input_cone(bit):
    """Combinational cells behind a net, and the cells that end the cone."""
    inside = set()
    frontier = set()
    pending = [bit]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net != bit and kept_net(net):
            continue
        if net not in drivers:
            fail(f"net {net_names.get(net, (net,))[0]} has no driver")
        cell_name, _ = drivers[net]
        if ends_cone(cell_name):
            frontier.add(cell_name)
            continue
        if cell_name in inside:
            continue
        inside.add(cell_name)
        cell = cells[cell_name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                pending.extend(bits)
    return inside, frontier


# New registers, then every endpoint whose cone reaches one
registers = [name for name in cells if REGISTER.match(cells[name]["type"])]
new_registers = sorted(name for name in registers
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.new))
for pattern in arguments.new:
    if not any(fnmatch.fnmatchcase(name, pattern) for name in new_registers):
        fail(f"no register of the synthesis matches {pattern}")
for name in new_registers:
    if name in chip_cells:
        fail(f"{name} is named new but the chip has it")
new_set = set(new_registers)
unmatched = sorted(name for name in registers if name not in chip_cells and name not in new_set)

added = set(new_registers)
rewired = []
changed = []
for name in sorted(cells):
    cell = cells[name]
    if name in new_set or not ends_cone(name):
        continue
    for pin, bits in sorted(cell["connections"].items()):
        if cell["port_directions"][pin] != "input":
            continue
        for bit in bits:
            inside, frontier = input_cone(bit)
            if not frontier & new_set:
                continue
            if name not in chip_cells:
                fail(f"{name} reads a new register but is not in the chip")
            if not REGISTER.match(cells[name]["type"]) or pin != "D":
                fail(f"{name}/{pin} reads new register {sorted(frontier & new_set)[0]}; the ECO changes only data pins of registers")
            added |= inside
            rewired.append({"cell": name, "pin": pin, "bit": bit})
            changed.append(name)
# A new register's clock and reset come from the chip's own trees
for name in new_registers:
    inside, _ = input_cone(single_bit(name, "D"))
    added |= inside

# Nets of the added cells
# A net driven inside the change is new. A net driven by a register of the
# chip is that register's output net. Any other net (a gated clock, a reset
# tree, a port) is joined where the chip's own cells on it take it, and the
# ECO picks the nearest of them.
new_nets = {}


def net_reference(bit, beside=False):
    cell_name, pin = drivers[bit]
    name = kept_net(bit)
    if name and cell_name not in added and not beside:
        return {"net": name}
    if cell_name in added:
        if bit not in new_nets:
            new_nets[bit] = f"aa_errors_net_{len(new_nets)}"
        return {"new": new_nets[bit]}
    if not beside and not cell_name.startswith("port:") and REGISTER.match(cells[cell_name]["type"]) \
            and cell_name in chip_cells:
        return {"driver": [cell_name, pin]}
    siblings = []
    for load_name, load_pin in loads.get(bit, []):
        if load_name not in added and load_name in chip_cells:
            siblings.append([load_name, load_pin])
    if not siblings:
        fail(f"net {net_names.get(bit, (bit,))[0]} enters the change from {cell_name} "
             f"and no chip cell on it names its net in the chip")
    return {"beside": sorted(siblings)}


added_cells = []
for name in sorted(added):
    cell = cells[name]
    pins = {}
    for pin, bits in sorted(cell["connections"].items()):
        tree = name in new_set and pin != "D" and cell["port_directions"][pin] == "input"
        pins[pin] = net_reference(single_bit(name, pin), beside=tree)
    chip_name = name if name in new_set else f"aa_errors_cell_{len(added_cells)}"
    added_cells.append({"name": chip_name, "source": name, "master": cell["type"], "pins": pins})
for move in rewired:
    move["net"] = net_reference(move.pop("bit"))

changes = {"cells": added_cells, "rewired": rewired}
pathlib.Path(arguments.out).write_text(json.dumps(changes, indent=1) + "\n")

# Logic difference
masters = {}
for cell in added_cells:
    masters[cell["master"]] = masters.get(cell["master"], 0) + 1
lines = [f"new registers: {len(new_registers)}"]
lines += [f"  {name}" for name in new_registers]
lines.append(f"changed registers: {len(changed)}")
lines += [f"  {name}" for name in sorted(set(changed))]
lines.append(f"cells added: {len(added_cells)} ({len(added_cells) - len(new_registers)} combinational)")
lines += [f"  {master} {count}" for master, count in sorted(masters.items())]
lines.append(f"new nets: {len(new_nets)}")
lines.append(f"registers of the synthesis that the chip holds under another name or not at all: {len(unmatched)}")
lines += [f"  {name}" for name in unmatched]
pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
