#!/usr/bin/env python3
"""Lane stimulus from a bench case through the channelizer's bit-exact model."""

import argparse
import hashlib
import json
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channelizer  # noqa: E402
from adc import unpack  # noqa: E402
from ble import bytes_to_bits, crc24  # noqa: E402
from case_files import FLAG_CRC_GOOD, FLAG_RECEIVED, NOT_RECEIVED, entry_limit, read_expect, read_words  # noqa: E402

HOP = channelizer.HOP

# Bin schedule of the transform: output s of step l for lane g leaves
# 69 + g + 8 l + 2 s cycles after frame_start
FIRST_BIN = 69
STEP_CYCLES = 8
OUTPUT_CYCLES = 2

# Frames are 36 cycles on average (24 samples at 96 Msps on a 144 MHz clock).
# The capture's crossing makes single frames 34 or 38 cycles long.
FRAME_CYCLES = 36
FRAME_START = 40

# Frames without bins in an ADC reset of 1 us and its restart
GAP_FRAMES = 8


# RF channels of the advertising channels, whose header has no CP bit
ADVERTISING = (0, 12, 39)


def advertising_reading(pdu, crc_initial):
    """PDU bytes and CRC result of a packet sent with CP set on an advertising channel.

    The lane takes its 2 + Length PDU bytes and the 24 bits after them as the
    CRC, and looks for no tone.
    """
    taken = 2 + pdu[1]
    bits = bytes_to_bits(pdu) + crc24(bytes_to_bits(pdu), crc_initial)
    return pdu[:taken], crc24(bits[:8 * taken], crc_initial) == bits[8 * taken:8 * taken + 24]


def cache_key(adc_path):
    digest = hashlib.sha256()
    for path in (adc_path, os.path.join(ROOT, "model", "channelizer.py"),
                 os.path.join(ROOT, "model", "pfb_coefficients.py")):
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()[:16]


def case_bins(folder, case, cache):
    """Bins of a whole case, [frames, 48], cached by the case and model sources."""
    adc_path = os.path.join(folder, "adc.mem")
    os.makedirs(cache, exist_ok=True)
    path = os.path.join(cache, f"{case}.{cache_key(adc_path)}.npy")
    if os.path.exists(path):
        return np.load(path)
    real, imag = unpack(read_words(adc_path))
    bins = channelizer.channelize(real + 1j * imag)
    np.save(path + ".tmp.npy", bins)
    os.replace(path + ".tmp.npy", path)
    return bins


def bin_offsets(lane):
    """Cycle of each sent bin of a lane after frame_start, in slot order."""
    offsets = []
    for step in range(4):
        for output in range(4):
            number = channelizer.bin_number(lane, step, output)
            if channelizer.channel_of_bin(number) is not None:
                offsets.append(FIRST_BIN + lane + STEP_CYCLES * step + OUTPUT_CYCLES * output)
    return offsets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--lane", type=int, required=True)
    parser.add_argument("--cache", default=os.path.join(ROOT, "build", "lane", "bins"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out")
    parser.add_argument("--expect")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--cache-only", action="store_true")
    parser.add_argument("--gap", type=int, help="frame at which the bins stop for an ADC reset")
    args = parser.parse_args()

    folder = os.path.join(args.cases, args.case)
    bins = case_bins(folder, args.case, args.cache)
    if args.cache_only:
        return 0

    # ADC reset: no bins for GAP_FRAMES frames, then the channelizer starts
    # again from an empty delay line
    gap = None
    if args.gap is not None:
        restart = args.gap + GAP_FRAMES
        real, imag = unpack(read_words(os.path.join(folder, "adc.mem")))
        samples = (real + 1j * imag)[restart * HOP:]
        bins = np.concatenate([bins[:args.gap], np.zeros((GAP_FRAMES, bins.shape[1]), dtype=complex),
                               channelizer.channelize(samples)])
        gap = (args.gap * HOP, restart * HOP + channelizer.TAPS)
    rng = np.random.default_rng(args.seed)
    plan = channelizer.lane_plan()[args.lane]
    offsets = bin_offsets(args.lane)
    frames = bins.shape[0]

    # Frame starts, 36 cycles apart with an occasional 34 or 38 pair
    starts = []
    cycle = FRAME_START
    pending = 0
    for _ in range(frames):
        starts.append(cycle)
        if pending:
            length = FRAME_CYCLES + pending
            pending = 0
        elif rng.random() < 0.05:
            pending = int(rng.choice([-2, 2]))
            length = FRAME_CYCLES - pending
        else:
            length = FRAME_CYCLES
        cycle += length

    case = read_expect(os.path.join(folder, "expect.mem"))

    # Entries with their error limit, then one line per bin: cycle, first, slot, channel, I, Q, tag
    with open(args.out, "w") as out:
        out.write(f"{len(case.entries)}\n")
        for entry in case.entries:
            address, crc_initial, enable = entry[:3]
            out.write(f"{address:08x} {crc_initial:06x} {enable} {entry_limit(entry)}\n")
        sent = frames - (GAP_FRAMES if gap is not None else 0)
        out.write(f"{sent * len(plan)}\n")
        for frame in range(frames):
            if gap is not None and args.gap <= frame < args.gap + GAP_FRAMES:
                continue
            for (slot, channel, number), offset in zip(plan, offsets):
                value = bins[frame, number]
                out.write(f"{starts[frame] + offset} {int(slot == 0)} {slot} {channel} "
                          f"{int(value.real) & 0xFFF} {int(value.imag) & 0xFFF} {starts[frame]}\n")

    channels = [channel for _, channel, _ in plan]
    packets = []
    for packet in case.packets:
        if packet.channel not in channels:
            continue
        pdu = list(packet.pdu)
        crc_good = bool(packet.flags & FLAG_CRC_GOOD)
        phase_steps = packet.phase_steps
        if packet.channel in ADVERTISING and pdu[0] & 0x20:
            if not crc_good:
                raise ValueError(f"{args.case}: channel {packet.channel} packet with a bad CRC and bit 5 set")
            pdu, crc_good = advertising_reading(pdu, case.entries[packet.entry][1])
            phase_steps = []
        packets.append({
            "channel": packet.channel, "entry": packet.entry,
            "crc_good": crc_good, "opens": bool(packet.flags & FLAG_RECEIVED),
            "completing_sample": packet.completing_sample,
            "deciding_sample": None if packet.deciding_sample == NOT_RECEIVED else packet.deciding_sample,
            "pdu": pdu, "phase_steps": phase_steps})
    last_bin = starts[args.gap - 1] + max(offsets) if gap is not None else None
    expect = {"case": args.case, "lane": args.lane, "frame_starts": starts, "gap": gap,
              "gap_last_bin": last_bin, "gap_resume": starts[args.gap + GAP_FRAMES] + min(offsets) if gap else None,
              "entries": case.entries, "packets": packets, "channels": channels}
    with open(args.expect, "w") as handle:
        json.dump(expect, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
