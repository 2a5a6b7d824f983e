#!/usr/bin/env python3
"""Fit the flow's wire RC estimate to the sign-off extraction.

The flow's placement, clock tree and global-route repairs time nets with
per-layer wire RC (set_layer_rc and set_wire_rc). The platform's values come
from other designs; on this chip they put the capacitance of a long Metal5
net at about 60% of what the sign-off extraction gives at the slow corner,
so repair left slew, load and setup misses that only showed after routing.

This script reads the routed length of every net by layer and its via
count by cut (scripts/rc_lengths.tcl) and the sign-off run's SPEF of each
corner, fits per-layer capacitance and resistance per micron by least
squares, and writes the Tcl that the flow sources instead of the platform's
(LAYER_PARASITICS_FILE). Cut resistances are the technology LEF's, which the
sign-off extraction uses as well. Every figure it writes is printed with the
fit's residual, and it fails on a missing net, an unparsed SPEF line or a
fitted value that is not positive.
"""
import argparse
import re
import sys

import numpy as np

ROUTING = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
MIN_LENGTH_UM = 20.0


def read_lengths(path):
    nets = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            row = dict(zip(header, fields))
            nets[row["net"].replace("\\", "")] = row
    return nets


UNIT_SCALE = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Total capacitance (F) and summed resistance (ohm) of every net."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * UNIT_SCALE[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * UNIT_SCALE[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and not line.startswith("*D_NET") and re.match(r"^\*\d+\s", line):
                index, name = line.split(None, 1)
                names[index] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                fields = line.split()
                key = names.get(fields[1], fields[1].lstrip("*"))
                current = [float(fields[2]) * c_scale, 0.0]
                nets[key] = current
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"{path}: unparsed resistor line: {line.strip()}")
                current[1] += float(fields[3]) * r_scale
    if c_scale is None or r_scale is None:
        sys.exit(f"{path}: no C_UNIT or R_UNIT line")
    return nets


def fit(lengths, spef, kind, net_type):
    rows, targets_c, targets_r, vias = [], [], [], []
    for name, row in lengths.items():
        if row["type"] != net_type:
            continue
        length = np.array([float(row[layer]) for layer in ROUTING])
        if length.sum() < MIN_LENGTH_UM:
            continue
        if name not in spef:
            sys.exit(f"net {name} has no parasitics in the SPEF")
        rows.append(length)
        targets_c.append(spef[name][0])
        targets_r.append(spef[name][1])
        vias.append([float(row[cut]) for cut in CUTS])
    return np.array(rows), np.array(targets_c), np.array(targets_r), np.array(vias)


def solve(matrix, target, label):
    used = matrix.sum(axis=0) > 0.001 * matrix.sum()
    coefficients = np.zeros(matrix.shape[1])
    solution, *_ = np.linalg.lstsq(matrix[:, used], target, rcond=None)
    coefficients[used] = solution
    predicted = matrix @ coefficients
    error = (predicted - target) / np.maximum(target, 1e-30)
    print(f"{label}: {len(target)} nets, median error {100 * np.median(error):+.1f}%, "
          f"10th to 90th percentile {100 * np.percentile(error, 10):+.1f}% to {100 * np.percentile(error, 90):+.1f}%")
    for layer, value, on in zip(ROUTING, coefficients, used):
        if on and value <= 0:
            sys.exit(f"{label}: fitted value for {layer} is not positive ({value})")
    return coefficients, used


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lengths", required=True, help="table of scripts/rc_lengths.tcl")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE",
                        help="sign-off SPEF of a flow corner (slow=..., fast=...)")
    parser.add_argument("--cut-ohms", default="Via1=20,Via2=20,Via3=20,Via4=20,TopVia1=4,TopVia2=2.2",
                        help="cut resistances of the technology LEF")
    parser.add_argument("--source", required=True, help="text naming the run whose SPEFs are read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lengths = read_lengths(args.lengths)
    cut_ohms = dict((cut, float(value)) for cut, value in (item.split("=") for item in args.cut_ohms.split(",")))
    lines = [
        "# Wire RC of the flow's estimates, fitted to the sign-off extraction",
        "# Generated by scripts/calibrate_rc.py from " + args.source + "; do not edit.",
        "# Units: capacitance pF/um, resistance kohm/um, cut resistance kohm.",
        "# With the flow's corners defined, each corner takes its own values; a",
        "# timer with one corner takes those of ::blerx_rc_corner, or the slow",
        "# corner's when that is not set.",
        "set blerx_rc_commands {",
    ]
    resistance = None
    for entry in args.spef:
        corner, path = entry.split("=", 1)
        spef = read_spef(path)
        matrix, caps, res, vias = fit(lengths, spef, corner, "SIGNAL")
        cap_fit, cap_used = solve(matrix, caps, f"{corner} capacitance")
        if resistance is None:
            via_ohms = vias @ np.array([cut_ohms[cut] for cut in CUTS])
            resistance, res_used = solve(matrix, np.maximum(res - via_ohms, 0.0), "resistance")
        lines.insert(lines.index("set blerx_rc_commands {"), f"# {corner}: fit over {len(caps)} signal nets of {MIN_LENGTH_UM:.0f} um or more")
        lines.append(f"  {corner} {{")
        for index, layer in enumerate(ROUTING):
            if not (cap_used[index] and res_used[index]):
                print(f"  {layer}: too little wire to fit, the platform's value stays")
                continue
            print(f"  {layer}: {cap_fit[index] * 1e15:.4f} fF/um, {resistance[index]:.4f} ohm/um")
            lines.append(f"    {{set_layer_rc -layer {layer} -capacitance {cap_fit[index] * 1e12:.5e} "
                         f"-resistance {resistance[index] / 1e3:.5e}}}")
        for cut in CUTS:
            lines.append(f"    {{set_layer_rc -via {cut} -resistance {cut_ohms[cut] / 1e3:.4e}}}")
        for net_type, flag in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
            matrix_t, caps_t, res_t, vias_t = fit(lengths, spef, corner, net_type)
            total = matrix_t.sum()
            cap_avg = caps_t.sum() / total
            res_avg = (np.maximum(res_t - vias_t @ np.array([cut_ohms[c] for c in CUTS]), 0)).sum() / total
            print(f"{corner} {net_type.lower()} average: {cap_avg * 1e15:.4f} fF/um, {res_avg:.4f} ohm/um over {total / 1e3:.0f} mm")
            lines.append(f"    {{set_wire_rc {flag} -capacitance {cap_avg * 1e12:.5e} -resistance {res_avg / 1e3:.5e}}}")
        lines.append("  }")
    lines += [
        "}",
        "if { [info exists ::env(PLATFORM_DIR)] } {",
        "  source $::env(PLATFORM_DIR)/setRC.tcl",
        "} else {",
        "  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl",
        "}",
        "# The values are applied inside apply, so that no global variable of the",
        "# script that sources this file is overwritten.",
        "apply {{commands} {",
        "  set single [expr { [info exists ::blerx_rc_corner] ? $::blerx_rc_corner : \"slow\" }]",
        "  foreach {rc_corner rc_list} $commands {",
        "    foreach command $rc_list {",
        "      if { [sta::multi_scene] } {",
        "        if { $rc_corner in [sta::scenes] } {",
        "          {*}[linsert $command 1 -corner $rc_corner]",
        "        }",
        "      } elseif { $rc_corner eq $single } {",
        "        {*}$command",
        "      }",
        "    }",
        "  }",
        "}} $blerx_rc_commands",
    ]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
