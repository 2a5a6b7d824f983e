#!/usr/bin/env python3
"""Draws of the chip bench's receiver cases, through the chip bench and the bit-exact lane model."""

import argparse
import hashlib
import importlib.util
import json
import os
import re
import subprocess
import sys
import time

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ble  # noqa: E402
import channelizer  # noqa: E402
import make_cases  # noqa: E402
from adc import NOISE_POWER, band, pack, quantise  # noqa: E402
from case_files import entry_limit, expect_words, write_adc, write_expect  # noqa: E402

SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
MODELS = os.path.join(ROOT, "tests", "unit", "infra", "models")
DRAW_SEEDS = 1000
RECEIVER_CASES = ("clean", "noise", "offset")
COMMAND = "scripts/receiver_draws.py"

# Flags of sign-off's own bench build
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                   "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique"]


def build(arguments):
    arguments.rtl = os.path.abspath(arguments.rtl)
    arguments.out = os.path.abspath(arguments.out)
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    rtl = [os.path.join(arguments.rtl, os.path.relpath(path, "rtl")) for path in design["files"]]
    models = sorted(os.path.join(MODELS, name) for name in os.listdir(MODELS) if name.startswith("sg13g2_"))
    srams = [os.path.join(SRAM, name) for name in ("RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                                                   "RM_IHPSG13_1P_64x64_c2_bm_bist.v",
                                                   "RM_IHPSG13_1P_256x64_c2_bm_bist.v")]
    command = (["verilator"] + VERILATOR_FLAGS + ["-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
               "--top-module", bench["top"], "-Mdir", arguments.out, "-o", "bench"]
               + [f"-I{os.path.join(ROOT, path)}" for path in bench["inc"]] + [f"-I{arguments.rtl}"]
               + models + srams + rtl + [os.path.join(ROOT, path) for path in bench["files"]])
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    print(f"bench {os.path.join(arguments.out, 'bench')}: {'built' if status == 0 else 'BUILD FAIL'}")
    return status


def load_lane(path):
    specification = importlib.util.spec_from_file_location(f"lane_{hashlib.sha1(path.encode()).hexdigest()[:8]}",
                                                           path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module


# The bit-exact channeliser takes most of a draw's time, and every lane model
# of a draw reads the same stream, so the last stream's bins are kept
channelize_plain = channelizer.channelize
channelize_last = {}


def channelize_kept(samples):
    digest = hashlib.sha256(np.ascontiguousarray(samples).tobytes()).hexdigest()
    if digest not in channelize_last:
        channelize_last.clear()
        channelize_last[digest] = channelize_plain(samples)
    return channelize_last[digest]


channelizer.channelize = channelize_kept


# Draw k is the case's maker at the case's seed plus 1000 k, so draw 0 is the
# committed case. An index for the offset case and the ramp's content are set
# on every packet after the draw, which leaves the draw's other choices as
# they are.
def make_draw(name, number, index, ramp="alternation"):
    maker, seed = make_cases.CASES[name]
    seed += DRAW_SEEDS * number
    generator = np.random.default_rng(seed)
    packets, length = maker(generator)
    for packet in packets:
        packet.ramp = ramp
    if index is not None:
        for packet in packets:
            packet.modulation_index = index
    packets.sort(key=lambda item: (item.completing_sample(), item.channel))
    noise_power = 0.0 if name in make_cases.NOISE_FREE else NOISE_POWER
    words = pack(*quantise(band(packets, length, noise_power=noise_power, seed=seed + 100)))
    return seed, packets, length, words


def describe(packet):
    return (f"channel {packet.channel} address {packet.access_address:08x} entry {packet.entry} "
            f"amplitude {2.2 if packet.amplitude is None else packet.amplitude:.2f} "
            f"offset {packet.frequency_offset / 1e3:+.1f} kHz index {packet.modulation_index} "
            f"ramp {packet.ramp} completing {packet.completing_sample()}")


def model_misses(lane, words, packets, entries, lead):
    deciding, missed, stray = lane.deciding_samples(words, packets, entries, lead, strict=False)
    lost = [position for position, (packet, newest) in enumerate(zip(packets, deciding))
            if newest is None and len(packet.aa_errors) <= entry_limit(entries[packet.entry])]
    return deciding, lost, missed, stray


def write_case(folder, name, packets, length, words, entries, deciding, lead):
    case = os.path.join(folder, name)
    os.makedirs(case, exist_ok=True)
    write_adc(os.path.join(case, "adc.mem"), words, COMMAND)
    write_expect(os.path.join(case, "expect.mem"), expect_words(length, entries, packets, deciding, lead), COMMAND)


def run_bench(executable, folder, name, log_path, seed=1):
    command = [executable, "+verilator+seed+1", f"+test={name}", "+period_ns=6.944", f"+cases={folder}",
               f"+seed={seed}"]
    began = time.time()
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    seconds = time.time() - began
    with open(log_path) as log:
        text = log.read()
    verdict = "PASS" if status == 0 and "\nBENCH PASS" in text else "FAIL"
    lost = [int(value) for value in re.findall(r"packet (\d+) \(channel \d+, completing sample \d+\) not received",
                                               text)]
    misses = re.search(r"misses: (\d+) required packets lost, (\d+) wrong, (\d+) unexpected, (\d+) stamps outside",
                       text)
    deciding = len(re.findall(r"after the deciding bin set, expected", text))
    latency = re.search(r"\nlatency: (-?\d+) to (-?\d+) core cycles over (\d+) packets", text)
    return verdict, lost, misses, deciding, latency, seconds, text


# Each bench gets its own copy of the case, whose deciding bin sets come from
# the lane model of that bench's RTL, because the bench holds every stamp to
# them
def draw(arguments):
    name = arguments.case
    seed, packets, length, words = make_draw(name, arguments.draw, arguments.index, arguments.ramp)
    entries = make_cases.case_entries(name)
    lead = make_cases.LEAD.get(name, make_cases.LEAD_FRAMES)
    label = f"{name}_{arguments.draw}" + ("" if arguments.index is None else f"_{arguments.index}")
    if arguments.ramp != "alternation":
        label += f"_{arguments.ramp}"
    if arguments.seed != 1:
        label += f"_seed{arguments.seed}"
    print(f"DRAW {label} seed {seed}: {len(packets)} packets, {length} samples", flush=True)

    benches = arguments.bench or [f"model::{os.path.join(ROOT, 'model', 'lane.py')}"]
    status = 0
    for item in benches:
        tag, executable, lane_path = item.split(":", 2)
        began = time.time()
        deciding, lost, missed, stray = model_misses(load_lane(lane_path), words, packets, entries, lead)
        folder = os.path.join(arguments.out, label, tag)
        write_case(folder, name, packets, length, words, entries, deciding, lead)
        after = [newest - packet.completing_sample() for packet, newest in zip(packets, deciding)
                 if newest is not None]
        window = f"deciding sample {min(after)} to {max(after)}" if after else "no deciding sample"
        print(f"MODEL {label} {tag}: lost {len(lost)} of {len(packets)}, stray OPENs {stray}, {window} "
              f"({time.time() - began:.0f} s)", flush=True)
        for position in lost:
            print(f"  model lost packet {position}: {describe(packets[position])}")
        if not executable:
            continue
        verdict, bench_lost, misses, off_deciding, latency, seconds, text = run_bench(
            executable, folder, name, os.path.join(folder, "bench.log"), arguments.seed)
        if misses is None:
            print(f"BENCH {label} {tag}: FAIL, no result line in {os.path.join(folder, 'bench.log')}")
            status = 1
            continue
        required, wrong, unexpected, outside = (int(value) for value in misses.groups())
        if latency is None:
            latencies = "no latency"
        else:
            smallest, largest, judged = (int(value) for value in latency.groups())
            latencies = f"latency {smallest} to {largest} over {judged}, spread {largest - smallest}"
        print(f"BENCH {label} {tag}: {verdict}, lost {required} of {len(packets)}, wrong {wrong}, "
              f"unexpected {unexpected}, late {outside}, off the deciding bin set {off_deciding}, "
              f"{latencies} ({seconds:.0f} s)", flush=True)
        for position in bench_lost:
            print(f"  lost packet {position}: {describe(packets[position])}"
                  f"{', the model lost it too' if position in lost else ''}")
        if len(bench_lost) != required:
            print(f"  {required - len(bench_lost)} lost packets not printed by the bench")
        for line in text.splitlines():
            if line.startswith("BENCH FAIL at") and "not received" not in line:
                print(f"  {line}")
        if verdict != "PASS":
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    builder = commands.add_parser("build", help="the chip bench on an RTL folder")
    builder.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    builder.add_argument("--out", required=True)
    builder.add_argument("--jobs", type=int, default=2)
    drawer = commands.add_parser("draw", help="write draw k of a receiver case and run it")
    drawer.add_argument("case", choices=RECEIVER_CASES)
    drawer.add_argument("draw", type=int)
    drawer.add_argument("--index", type=float, help="modulation index of every packet")
    drawer.add_argument("--ramp", choices=ble.RAMP_CONTENTS, default="alternation",
                        help="what every packet sends under the rising ramp")
    drawer.add_argument("--seed", type=int, default=1, help="the bench's own seed (reset points and straps)")
    drawer.add_argument("--out", default=os.path.join(ROOT, "build", "receiver_draws"))
    drawer.add_argument("--bench", action="append",
                        help="TAG:EXECUTABLE:LANE_MODEL, a bench and the lane model of its RTL; "
                             "with no executable the case is written alone")
    arguments = parser.parse_args()
    if arguments.command == "build":
        return build(arguments)
    return draw(arguments)


if __name__ == "__main__":
    sys.exit(main())
