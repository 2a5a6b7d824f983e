#!/usr/bin/env python3
"""Builds and runs the demod_lane unit testbench and checks its events."""

import argparse
import bisect
import json
import math
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
OPEN, BYTE, IQ, CLOSE, ABORT = range(5)

# RF channels of the advertising channels, whose header has no CP bit
ADVERTISING = (0, 12, 39)


def package_latency():
    with open(os.path.join(ROOT, "rtl", "blerx_pkg.sv")) as handle:
        return int(re.search(r"STAMP_LATENCY\s*=\s*(\d+)", handle.read()).group(1))


STAMP_LATENCY = package_latency()


def stamp_frame(stamp, tags):
    """Frame of a stamp, with the fraction that the lane took off the frame's tag."""
    target = (stamp - STAMP_LATENCY) & 0xFFFFFFFF
    frame = bisect.bisect_left(tags, target)
    if frame >= len(tags):
        return None
    if tags[frame] == target:
        return float(frame)
    if frame == 0:
        return None
    return frame - (tags[frame] - target) / (tags[frame] - tags[frame - 1])


SOURCES = [
    "rtl/blerx_pkg.sv",
    "rtl/blerx_bist_stage.sv",
    "rtl/blerx_sram_collar.sv",
    "rtl/blerx_sram_64x64.sv",
    "rtl/lane_cordic.sv",
    "rtl/lane_access_match.sv",
    "rtl/demod_lane.sv",
    "tests/unit/lane/lane_tb.sv",
]


def build(work, top="lane_tb"):
    command = ["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2", "-DFUNCTIONAL", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--top-module", top,
               "-Mdir", os.path.join(work, "obj"),
               os.path.join(SRAM, "RM_IHPSG13_1P_64x64_c2_bm_bist.v"),
               os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    command += [os.path.join(ROOT, source) for source in SOURCES[:-1]]
    command.append(os.path.join(HERE, f"{top}.sv"))
    subprocess.run(command, check=True, cwd=work, stdout=subprocess.DEVNULL)


def signed8(value):
    return value - 256 if value & 0x80 else value


def wrap(degrees):
    return (degrees + 180.0) % 360.0 - 180.0


# Cycles from the last bin before a stop to the CLOSE of the last packet that
# the stop cut: 64 until the lane's count of idle cycles reaches its limit of
# 63, one to the next even cycle, then one CLOSE every two cycles for each of
# 14 slots, the last leaving one cycle after its even cycle
BREAK_BOUND = 64 + 1 + 2 * 14


def check_stops(stops, idle_changes, closes, failures, figures):
    """Every packet cut by a stop closes within the bound, and lane_idle rises and stays high."""
    for number, stop in enumerate(stops):
        latest = stop["last_bin"] + BREAK_BOUND
        late = [cycle for k, cycle in closes if k == number and cycle > latest]
        if late:
            failures.append(f"stop {number}: {len(late)} cut packets closed later than {BREAK_BOUND} cycles "
                            f"after the last bin, the first {late[0] - stop['last_bin']} cycles after it")
        figures[f"stop{number}_cut_closed"] = len([1 for k, _ in closes if k == number])
        figures[f"stop{number}_last_close_cycles"] = max([cycle - stop["last_bin"] for k, cycle in closes
                                                          if k == number], default=None)
        level = 1
        for cycle, value in idle_changes:
            if cycle <= latest + 1:
                level = value
            elif cycle < stop["resume"]:
                level = min(level, value)
        rise = [cycle - stop["last_bin"] for cycle, value in idle_changes
                if value == 1 and stop["last_bin"] < cycle <= stop["resume"]]
        figures[f"stop{number}_idle_cycles"] = rise[-1] if rise else None
        if level != 1:
            failures.append(f"stop {number}: lane_idle not high from {BREAK_BOUND + 1} cycles after the last "
                            f"bin until the bins resume")


def check(expect, log_lines):
    failures = []
    first_cycle = {}
    events = {}
    idle_changes = []
    done = False
    for line in log_lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "IDLE":
            idle_changes.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "FIRST":
            first_cycle[int(fields[2]) & 0xFFFFFFFF] = int(fields[1])
        elif fields[0] == "EVENT":
            cycle, op, channel, data, entry = int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4], 16), int(fields[5])
            events.setdefault(channel, []).append((cycle, op, data, entry))
        elif fields[0] == "DONE":
            done = True
        elif "BENCH FAIL" in line or "Assertion failed" in line or "%Error" in line:
            failures.append(line.strip())
    if not done:
        failures.append("testbench did not finish")

    frame_tag = [tag for (_, tag, _) in expect["frames"]]
    packets = expect["packets"]
    used = set()
    latencies = []
    stamp_errors = []
    figures = {"opened": 0, "closed": 0, "aborted": 0, "cut": 0, "advertising_chsel": 0, "bytes": 0,
               "iq_pairs": 0, "matched_errors": [0, 0, 0], "crc_bad_seen": 0}
    closes = []

    for channel, stream in events.items():
        position = 0
        while position < len(stream):
            cycle, op, data, entry = stream[position]
            if op != OPEN:
                failures.append(f"channel {channel}: op {op} at cycle {cycle} outside a packet")
                position += 1
                continue
            stamp_position = stamp_frame(data, frame_tag)
            frame = None if stamp_position is None else math.ceil(stamp_position)
            candidates = [index for index, packet in enumerate(packets)
                          if packet["channel"] == channel and packet["opens"] and index not in used
                          and frame is not None and abs(packet["address_sample"] - stamp_position) <= 2]
            if not candidates:
                failures.append(f"channel {channel}: unexpected OPEN at cycle {cycle} frame {frame}")
                position += 1
                while position < len(stream) and stream[position][1] not in (CLOSE, ABORT):
                    position += 1
                position += 1
                continue
            index = candidates[0]
            used.add(index)
            packet = packets[index]
            figures["opened"] += 1
            figures["matched_errors"][packet["errors"]] += 1
            stamp_errors.append(round(stamp_position - packet["address_sample"], 2))
            latencies.append(cycle - first_cycle[frame_tag[frame]])
            if entry != packet["entry"]:
                failures.append(f"channel {channel}: OPEN entry {entry}, expected {packet['entry']}")
            position += 1
            received = []
            pairs = []
            end = None
            while position < len(stream):
                cycle, op, data, entry = stream[position]
                position += 1
                if op == BYTE:
                    received.append(data & 0xFF)
                elif op == IQ:
                    pairs.append((signed8(data & 0xFF), signed8((data >> 8) & 0xFF)))
                elif op in (CLOSE, ABORT):
                    end = (op, data, cycle)
                    break
                else:
                    failures.append(f"channel {channel}: OPEN inside a packet at cycle {cycle}")
            figures["bytes"] += len(received)
            figures["iq_pairs"] += len(pairs)
            name = f"channel {channel} packet at {packet['start_us']:.1f} us"
            if end is None:
                failures.append(f"{name}: no CLOSE or ABORT")
                continue
            if packet["aborted"]:
                figures["aborted"] += 1
                if end[0] != ABORT:
                    failures.append(f"{name}: ended with op {end[0]}, expected ABORT")
                if received != packet["pdu"][:len(received)]:
                    failures.append(f"{name}: bytes before ABORT differ")
                continue
            if packet["cut"] is not None:
                figures["cut"] += 1
                closes.append((packet["cut"], end[2]))
                if end[0] != CLOSE or end[1] & 1:
                    failures.append(f"{name}: cut by stop {packet['cut']}, ended with op {end[0]} "
                                    f"data {end[1]}, expected CLOSE with CRC good 0")
                if received != packet["pdu"][:len(received)] or len(received) == len(packet["pdu"]):
                    failures.append(f"{name}: bytes before the stop differ, or the packet was not cut")
                continue
            figures["closed"] += 1
            if end[0] != CLOSE:
                failures.append(f"{name}: ended with ABORT")
            if received != packet["pdu"]:
                failures.append(f"{name}: bytes {received[:8]}... expected {packet['pdu'][:8]}... "
                                f"({len(received)} of {len(packet['pdu'])})")
            if bool(end[1] & 1) != packet["crc_good"]:
                failures.append(f"{name}: CRC good {end[1] & 1}, expected {int(packet['crc_good'])}")
            if not packet["crc_good"]:
                figures["crc_bad_seen"] += 1
            elif channel in ADVERTISING and packet["pdu"][0] & 0x20:
                figures["advertising_chsel"] += 1
            if len(pairs) != packet["tone_pairs"]:
                failures.append(f"{name}: {len(pairs)} IQ pairs, expected {packet['tone_pairs']}")
            angles = [math.degrees(math.atan2(q, i)) for i, q in pairs]
            for k in range(1, len(angles)):
                gap_us = 1.0 if k < 8 else 2.0
                expected = (90.0 * gap_us + 360.0 * packet["offset_hz"] * gap_us * 1e-6)
                error = wrap(angles[k] - angles[k - 1] - expected)
                if abs(error) > 25.0:
                    failures.append(f"{name}: IQ pair {k} phase step off by {error:.1f} degrees")
                    break

    check_stops(expect["stops"], idle_changes, closes, failures, figures)
    for index, packet in enumerate(packets):
        if packet["opens"] and index not in used:
            failures.append(f"channel {packet['channel']}: packet at {packet['start_us']:.1f} us "
                            f"(entry {packet['entry']}, {packet['errors']} address errors) not received")
    rejected = [p for p in packets if not p["opens"]]
    figures["rejected_three_errors"] = len([p for p in rejected if p["errors"] == 3])
    figures["rejected_disabled_entry"] = len([p for p in rejected if p["entry"] >= 0
                                              and not (expect["aa_enable"] >> p["entry"]) & 1 and p["errors"] < 3])
    figures["rejected_disabled_channel"] = len([p for p in rejected if p["channel"] == expect["disabled_channel"]])
    figures["rejected_unknown_address"] = len([p for p in rejected if p["entry"] == -1])
    figures["open_latency_max"] = max(latencies) if latencies else None
    figures["open_latency_min"] = min(latencies) if latencies else None
    figures["stamp_offset_samples"] = sorted(set(stamp_errors))
    return failures, figures


# Real-chain mode: a bench case through the channelizer's model
CASES = ["workload", "single", "errors", "traffic"]

# Phase step tolerance of the chip's testbench, 1/256 turn
STEP_TOLERANCE = 24

# Samples from a packet's completing sample to 24 times the frame it is stamped
# with. The prototype's centre is 95.5 samples behind the frame's last sample
# (24 m + 23), and the last address bit is decided once its symbol has passed.
STAMP_SAMPLES = 73


def read_events(log_lines):
    failures = []
    first_cycle = {}
    events = {}
    idle_changes = []
    done = False
    for line in log_lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "IDLE":
            idle_changes.append((int(fields[1]), int(fields[2])))
        elif fields[0] == "FIRST":
            first_cycle[int(fields[2]) & 0xFFFFFFFF] = int(fields[1])
        elif fields[0] == "EVENT":
            cycle, op, channel, data, entry = (int(fields[1]), int(fields[2]), int(fields[3]),
                                               int(fields[4], 16), int(fields[5]))
            events.setdefault(channel, []).append((cycle, op, data, entry))
        elif fields[0] == "DONE":
            done = True
            if fields[3] != "1":
                failures.append("lane_idle low at the end")
        elif "BENCH FAIL" in line or "Assertion failed" in line or "%Error" in line:
            failures.append(line.strip())
    if not done:
        failures.append("testbench did not finish")
    return failures, first_cycle, events, idle_changes


def disturbed(packet, gap):
    """Whether a packet is on air while the bins stop or the delay line refills."""
    if gap is None:
        return False
    tone_us = 2 * len(packet["phase_steps"]) - 4 if packet["phase_steps"] else 0
    begin = packet["completing_sample"] - 40 * 96
    end = packet["completing_sample"] + ((len(packet["pdu"]) + 3) * 8 + tone_us) * 96
    return begin <= gap[1] and end >= gap[0]


def check_chain(expect, log_lines):
    """Events of one lane against its case, and the received set against the model's."""
    failures, first_cycle, events, idle_changes = read_events(log_lines)
    closes = []
    starts = expect["frame_starts"]
    packets = expect["packets"]
    used = set()
    figures = {"packets": 0, "received": 0, "bytes": 0, "iq_pairs": 0, "crc_bad_seen": 0,
               "stamp_frames": [], "open_latency": [], "step_errors": [], "step_error_max": 0,
               "disturbed": 0}
    packet_failures = {}

    for channel, stream in sorted(events.items()):
        position = 0
        while position < len(stream):
            cycle, op, data, entry = stream[position]
            position += 1
            if op != OPEN:
                failures.append(f"channel {channel}: op {op} at cycle {cycle} outside a packet")
                continue
            stamp_position = stamp_frame(data, starts)
            frame = None if stamp_position is None else math.ceil(stamp_position)
            candidates = [index for index, packet in enumerate(packets)
                          if packet["channel"] == channel and packet["opens"] and index not in used
                          and stamp_position is not None
                          and abs(stamp_position * 24 - packet["completing_sample"] - STAMP_SAMPLES) <= 48]
            received = []
            pairs = []
            end = None
            while position < len(stream):
                _, next_op, next_data, _ = stream[position]
                position += 1
                if next_op == BYTE:
                    received.append(next_data & 0xFF)
                elif next_op == IQ:
                    pairs.append((signed8(next_data & 0xFF), signed8((next_data >> 8) & 0xFF)))
                elif next_op in (CLOSE, ABORT):
                    end = (next_op, next_data, stream[position - 1][0])
                    break
                else:
                    failures.append(f"channel {channel}: OPEN inside a packet")
            if not candidates:
                failures.append(f"channel {channel}: unexpected OPEN at cycle {cycle} frame {frame} "
                                f"with {len(received)} bytes")
                continue
            index = candidates[0]
            used.add(index)
            own = []
            packet_failures[index] = own
            packet = packets[index]
            if disturbed(packet, expect["gap"]):
                figures["disturbed"] += 1
                if end is None or end[0] != CLOSE:
                    own.append(f"channel {channel}: packet across the gap not closed")
                elif end[2] > expect["gap_last_bin"]:
                    closes.append((0, end[2]))
                    if end[1] & 1:
                        own.append(f"channel {channel}: packet cut by the gap closed with CRC good 1")
                continue
            figures["received"] += 1
            figures["stamp_frames"].append(stamp_position * 24 - packet["completing_sample"] - STAMP_SAMPLES)
            # The bit-exact lane model decides the last address bit in the same bin set
            if expect["gap"] is None and packet["deciding_sample"] is not None \
                    and stamp_position * 24 + 23 != packet["deciding_sample"]:
                own.append(f"channel {channel}: packet completing at sample {packet['completing_sample']} "
                           f"decided in the bin set ending at {stamp_position * 24 + 23:.0f}, the model's at "
                           f"{packet['deciding_sample']}")
            figures["open_latency"].append(cycle - first_cycle[starts[frame]])
            name = f"channel {channel} packet completing at sample {packet['completing_sample']}"
            if entry != packet["entry"]:
                own.append(f"{name}: OPEN entry {entry}, expected {packet['entry']}")
            figures["bytes"] += len(received)
            figures["iq_pairs"] += len(pairs)
            if end is None or end[0] != CLOSE:
                own.append(f"{name}: no CLOSE")
                continue
            if received != packet["pdu"]:
                own.append(f"{name}: bytes {received[:8]} expected {packet['pdu'][:8]} "
                           f"({len(received)} of {len(packet['pdu'])})")
            if bool(end[1] & 1) != packet["crc_good"]:
                own.append(f"{name}: CRC good {end[1] & 1}, expected {int(packet['crc_good'])}")
            if not packet["crc_good"]:
                figures["crc_bad_seen"] += 1
            if len(pairs) != len(packet["phase_steps"]):
                own.append(f"{name}: {len(pairs)} IQ pairs, expected {len(packet['phase_steps'])}")
                continue
            for k in range(1, len(pairs)):
                step = (math.atan2(pairs[k][1], pairs[k][0]) - math.atan2(pairs[k - 1][1], pairs[k - 1][0]))
                step = step / (2 * math.pi) * 256
                error = (step - packet["phase_steps"][k] + 128) % 256 - 128
                figures["step_error_max"] = max(figures["step_error_max"], round(abs(error), 1))
                figures["step_errors"].append(error)
                if abs(error) > STEP_TOLERANCE:
                    own.append(f"{name}: IQ pair {k} phase step off by {error:.1f}/256 turn")
                    break

    if expect["gap"] is not None:
        check_stops([{"last_bin": expect["gap_last_bin"], "resume": expect["gap_resume"]}],
                    idle_changes, closes, failures, figures)
    for own in packet_failures.values():
        failures += own

    # Received set against the bit-exact lane model's, where the case gives it
    model_lost = rtl_lost = both_lost = 0
    for index, packet in enumerate(packets):
        if packet["opens"] and not disturbed(packet, expect["gap"]):
            figures["packets"] += 1
            rtl_received = index in used and not packet_failures[index]
            model_received = packet["deciding_sample"] is not None
            if not rtl_received and not model_received:
                both_lost += 1
            elif not rtl_received:
                rtl_lost += 1
            elif not model_received:
                model_lost += 1
            name = f"channel {packet['channel']}: packet completing at sample {packet['completing_sample']}"
            if index not in used:
                failures.append(f"{name} not received")
            if expect["gap"] is None and rtl_received != model_received:
                failures.append(f"{name} {'received' if rtl_received else 'not received'} by the RTL "
                                f"and {'received' if model_received else 'not received'} by the model")
    if expect["gap"] is None:
        figures["lost_by_both"] = both_lost
        figures["lost_by_rtl_alone"] = rtl_lost
        figures["lost_by_model_alone"] = model_lost
    errors = figures.pop("step_errors")
    figures["step_error_rms"] = round(math.sqrt(sum(e * e for e in errors) / len(errors)), 2) if errors else None
    stamps = figures.pop("stamp_frames")
    latencies = figures.pop("open_latency")
    if stamps:
        figures["stamp_offset_samples"] = f"{min(stamps):.2f} to {max(stamps):.2f}"
        figures["stamp_spread_cycles"] = round((max(stamps) - min(stamps)) * 1.5, 1)
    else:
        figures["stamp_offset_samples"] = None
    figures["stamps"] = [round(stamp, 2) for stamp in stamps]
    figures["open_latency_cycles"] = f"{min(latencies)} to {max(latencies)}" if latencies else None
    return failures, figures


def run_chain(args):
    work = os.path.join(args.work, "chain")
    os.makedirs(work, exist_ok=True)
    if not args.no_build:
        build(work, "lane_chain_tb")
    cases = CASES if args.case == "all" else args.case.split(",")
    verdict = 0
    for case in cases:
        case_stamps = []
        for lane in range(3):
            stimulus = os.path.join(work, f"{case}_{lane}.txt")
            expect_file = os.path.join(work, f"{case}_{lane}.json")
            command = [sys.executable, os.path.join(HERE, "chain_stimulus.py"), "--case", case,
                       "--lane", str(lane), "--seed", str(args.seed), "--cases", args.cases,
                       "--cache", os.path.join(args.work, "bins"),
                       "--out", stimulus, "--expect", expect_file]
            if args.gap is not None:
                command += ["--gap", str(args.gap)]
            subprocess.run(command, check=True)
            with open(expect_file) as handle:
                expect = json.load(handle)
            result = subprocess.run([os.path.join(work, "obj", "Vlane_chain_tb"), f"+stimulus={stimulus}"],
                                    cwd=work, capture_output=True, text=True)
            log_lines = result.stdout.splitlines() + result.stderr.splitlines()
            with open(os.path.join(work, f"{case}_{lane}.log"), "w") as handle:
                handle.write("\n".join(log_lines) + "\n")
            failures, figures = check_chain(expect, log_lines)
            case_stamps += figures.pop("stamps")
            if result.returncode != 0:
                failures.append(f"testbench exit code {result.returncode}")
            summary = " ".join(f"{name}={value}" for name, value in figures.items())
            print(f"CASE {case} lane {lane}: {summary}")
            for failure in failures[:args.show]:
                print("MISMATCH", failure)
            if failures:
                print(f"CASE {case} lane {lane} FAIL ({len(failures)} mismatches)")
                verdict = 1
        if case_stamps:
            print(f"CASE {case} stamps: {len(case_stamps)} packets, {min(case_stamps):.2f} to "
                  f"{max(case_stamps):.2f} samples, spread {(max(case_stamps) - min(case_stamps)) * 1.5:.1f} cycles")
            if args.stamps:
                print(f"CASE {case} stamp offsets: {sorted(case_stamps)}")
    print("LANE CHAIN PASS" if verdict == 0 else "LANE CHAIN FAIL")
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "lane", "run"))
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--case", help="bench cases through the channelizer's model (a list, or all)")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"), help="folder of the cases")
    parser.add_argument("--show", type=int, default=20)
    parser.add_argument("--stamps", action="store_true", help="list every stamp's offset")
    parser.add_argument("--gap", type=int, help="frame at which the bins stop for an ADC reset")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    args.cases = os.path.abspath(args.cases)
    os.makedirs(args.work, exist_ok=True)
    if args.case:
        return run_chain(args)

    stimulus = os.path.join(args.work, "stimulus.txt")
    expect_file = os.path.join(args.work, "expect.json")
    subprocess.run([sys.executable, os.path.join(HERE, "lane_stimulus.py"), "--seed", str(args.seed),
                    "--out", stimulus, "--expect", expect_file], check=True)
    with open(expect_file) as handle:
        expect = json.load(handle)
    if not args.no_build:
        build(args.work)
    result = subprocess.run([os.path.join(args.work, "obj", "Vlane_tb"), f"+stimulus={stimulus}",
                             f"+disabled={expect['disabled_channel']}"],
                            cwd=args.work, capture_output=True, text=True)
    log_lines = result.stdout.splitlines() + result.stderr.splitlines()
    with open(os.path.join(args.work, "bench.log"), "w") as handle:
        handle.write("\n".join(log_lines) + "\n")
    failures, figures = check(expect, log_lines)
    if result.returncode != 0:
        failures.append(f"testbench exit code {result.returncode}")
    for name, value in figures.items():
        print(f"FIGURE {name} {value}")
    for failure in failures[:40]:
        print("MISMATCH", failure)
    if failures:
        print(f"LANE FAIL ({len(failures)} mismatches)")
        return 1
    print("LANE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
