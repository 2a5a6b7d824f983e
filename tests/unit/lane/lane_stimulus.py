#!/usr/bin/env python3
"""Bin samples and expected events for the demod_lane unit testbench."""

import argparse
import json

import numpy as np

SAMPLE_RATE = 4.0e6
OVERSAMPLE = 16
SLOTS = 14

# RF channel of each slot, chosen to cover the ends of the index mapping
SLOT_CHANNELS = [0, 12, 39, 37, 5, 13, 20, 25, 30, 38, 1, 11, 24, 33]

# Access-address table of the bench, entry 1 disabled. Two enabled entries
# are covered by the chain runs on the bench cases.
AA_TABLE = [
    (0x8E89BED6, 0x555555),
    (0x6B7D9A2C, 0x0F0F33),
]
AA_ENABLE = 0b01
DISABLED_ENTRY = 1
UNKNOWN_ADDRESS = 0x4D2E1A97
DISABLED_SLOT = 6

# Advertising channels (indices 37, 38 and 39), whose header has ChSel in bit 5
# and no CP
ADVERTISING = (0, 12, 39)

# Stops of the bin stream, as an ADC reset makes them: start and end in
# microseconds, and rx_enable from the second frame of the stop on. Every
# slot has a packet open when the bins stop.
STOPS = [(2760.0, 2800.0, 1), (3700.0, 3900.0, 0)]


def ble_channel_index(rf_channel):
    if rf_channel == 0:
        return 37
    if rf_channel <= 11:
        return rf_channel - 1
    if rf_channel == 12:
        return 38
    if rf_channel <= 38:
        return rf_channel - 2
    return 39


def bits_of(value, count):
    return [(value >> n) & 1 for n in range(count)]


def whiten(bits, rf_channel):
    register = 0x40 | ble_channel_index(rf_channel)
    out = []
    for bit in bits:
        out.append(bit ^ (register & 1))
        low = register & 1
        register >>= 1
        if low:
            register ^= 0x44
    return out


def crc24(bits, init):
    # Register bit k is position k of the Core Specification's shift register
    register = init
    for bit in bits:
        feedback = ((register >> 23) & 1) ^ bit
        register = (register << 1) & 0xFFFFFF
        if feedback:
            register ^= 0x00065B
    return [(register >> (23 - n)) & 1 for n in range(24)]


def gaussian_pulse():
    bt = 0.5
    span = 3
    t = np.arange(-span * OVERSAMPLE, span * OVERSAMPLE + 1) / OVERSAMPLE
    sigma = np.sqrt(np.log(2)) / (2 * np.pi * bt)
    pulse = np.exp(-t * t / (2 * sigma * sigma))
    return pulse / pulse.sum()


PULSE = gaussian_pulse()


def make_packet(rng, kind, rf_channel):
    """Bits on air and the expected PDU bytes of one packet."""
    if kind.get("unknown"):
        address, crc_init, entry = UNKNOWN_ADDRESS, 0x123456, -1
    else:
        entry = kind.get("entry", 0)
        address, crc_init = AA_TABLE[entry]
    length = kind.get("length", int(rng.integers(0, 37)))
    tone_time = kind.get("tone_time", 0)
    header0 = int(rng.integers(0, 32))
    if rf_channel in ADVERTISING:
        tone_time = 0
        header0 = int(rng.integers(0, 256)) | 0x20
    elif tone_time:
        header0 |= 0x20
    pdu = [header0, length]
    if tone_time:
        pdu.append(tone_time | (int(rng.integers(0, 3)) << 6))
    pdu += [int(v) for v in rng.integers(0, 256, size=length)]
    pdu_bits = []
    for byte in pdu:
        pdu_bits += bits_of(byte, 8)
    crc_bits = crc24(pdu_bits, crc_init)
    crc_good = not kind.get("bad_crc", False)
    if not crc_good:
        crc_bits[int(rng.integers(0, 24))] ^= 1
    address_bits = bits_of(address, 32)
    errors = kind.get("errors", 0)
    for position in rng.choice(np.arange(2, 32), size=errors, replace=False):
        address_bits[position] ^= 1
    # Alternating preamble whose last bit differs from the first address bit
    preamble = [address_bits[0] ^ 1 ^ ((7 - n) & 1) for n in range(8)]
    return {"entry": entry, "pdu": pdu, "crc_good": crc_good, "errors": errors,
            "tone_time": tone_time, "preamble": preamble, "address_bits": address_bits,
            "pdu_bits": pdu_bits, "crc_bits": crc_bits, "unknown": kind.get("unknown", False)}


def modulate(packet, rf_channel):
    """Phase of one packet at OVERSAMPLE points per microsecond."""
    whitened = whiten(packet["pdu_bits"] + packet["crc_bits"], rf_channel)
    bits = packet["preamble"] + packet["address_bits"] + whitened
    tone = packet["tone_time"] * 8
    # Unmodulated carrier for 4 us before the packet and 2 us after it, as in a ramp
    levels = [0.0] * 4 + [2.0 * b - 1.0 for b in bits] + [1.0] * tone + [0.0] * 2
    nrz = np.repeat(np.array(levels), OVERSAMPLE)
    frequency = np.convolve(nrz, PULSE, mode="same")
    # 0.25 turn per symbol at modulation index 0.5
    phase = np.concatenate(([0.0], np.cumsum(frequency) * (np.pi / 2) / OVERSAMPLE))
    return phase, len(levels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--rate-error", type=float, default=1.0e-3)
    parser.add_argument("--noise", type=float, default=10.0)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    # Schedule of packets on each slot, in microseconds
    duration = 2600.0
    abort_window = (1300.0, 1400.0)
    schedules = []
    for slot in range(SLOTS):
        kinds = []
        time = float(rng.uniform(20, 120))
        index = 0
        while True:
            kind = {}
            choice = (slot + index) % 7
            if choice == 0:
                kind = {"tone_time": int(rng.choice([2, 5, 20]))}
            elif choice == 1:
                kind = {"errors": int(rng.integers(1, 3))}
            elif choice == 2:
                kind = {"bad_crc": True}
            elif choice == 3:
                kind = {"errors": 3}
            elif choice == 4:
                kind = {"entry": DISABLED_ENTRY}
            elif choice == 5:
                kind = {"length": int(rng.integers(60, 120)), "tone_time": 20}
            if slot == 0 and index == 0:
                kind = {"length": 16, "tone_time": 20}
            elif choice == 6:
                kind = {"unknown": True}
            if SLOT_CHANNELS[slot] in ADVERTISING and (index % 2 == 0 or "tone_time" in kind):
                kind = {}
            packet = make_packet(rng, kind, SLOT_CHANNELS[slot])
            bits = 8 + 32 + len(packet["pdu_bits"]) + 24 + packet["tone_time"] * 8
            length_us = 4 + bits
            # Keep the address of every packet away from the reception gap
            address_end = time + 4 + 40
            if abort_window[0] - 60 < address_end < abort_window[1] + 5:
                time = abort_window[1] + 5
                continue
            if time + length_us + 20 > duration:
                break
            packet["start_us"] = time
            packet["length_us"] = length_us
            kinds.append(packet)
            time += length_us + float(rng.uniform(30, 120))
            index += 1

        # Stops: every slot has a packet open when the bins stop, and a packet
        # that starts after they resume and the cut packet has ended on air
        for stop in STOPS:
            start = stop[0] - float(rng.uniform(110, 140))
            for _ in range(2):
                packet = make_packet(rng, {"length": int(rng.integers(20, 37))}, SLOT_CHANNELS[slot])
                packet["start_us"] = start
                packet["length_us"] = 4 + 8 + 32 + len(packet["pdu_bits"]) + 24
                kinds.append(packet)
                start = max(stop[1], start + packet["length_us"]) + float(rng.uniform(5, 60))
        schedules.append(kinds)
    duration = max(packet["start_us"] + packet["length_us"] for kinds in schedules for packet in kinds) + 20.0

    # Samples, with the ADC running fast by the rate error
    sample_count = int(duration * 4)
    sample_time = np.arange(sample_count) / SAMPLE_RATE / (1.0 + args.rate_error)
    samples = np.zeros((SLOTS, sample_count), dtype=complex)
    expect = {"aa_table": [[a, c] for a, c in AA_TABLE], "aa_enable": AA_ENABLE, "packets": []}
    for slot in range(SLOTS):
        rf_channel = SLOT_CHANNELS[slot]
        for packet in schedules[slot]:
            phase, symbols = modulate(packet, rf_channel)
            start = packet["start_us"] * 1e-6
            local = (sample_time - start) * 1e6 * OVERSAMPLE
            inside = (local >= 0) & (local < symbols * OVERSAMPLE)
            offset_hz = float(rng.uniform(-100e3, 100e3))
            amplitude = float(rng.uniform(150, 500))
            start_phase = float(rng.uniform(0, 2 * np.pi))
            phi = np.interp(local[inside], np.arange(len(phase)), phase)
            phi += 2 * np.pi * offset_hz * (sample_time[inside] - start) + start_phase
            samples[slot, inside] += amplitude * np.exp(1j * phi)
            # Sample nearest the end of the last address bit, where the lane decides it
            centre_time = start + (4 + 40) * 1e-6
            address_sample = int(round(centre_time * SAMPLE_RATE * (1.0 + args.rate_error)))
            opens = (not packet["unknown"] and packet["entry"] != DISABLED_ENTRY and packet["errors"] <= 2
                     and slot != DISABLED_SLOT)
            end_time_us = packet["start_us"] + packet["length_us"]
            aborted = packet["start_us"] < abort_window[0] < end_time_us
            cut = [k for k, stop in enumerate(STOPS) if packet["start_us"] < stop[0] < end_time_us]
            tone_pairs = 0
            tone_length = packet["tone_time"] * 8
            if packet["tone_time"]:
                tone_pairs = len([u for u in range(tone_length)
                                  if 4 <= u <= 11 or (u >= 13 and u % 2 == 1)])
            expect["packets"].append({
                "slot": slot, "channel": rf_channel, "entry": packet["entry"],
                "opens": bool(opens), "aborted": bool(aborted), "cut": cut[0] if cut else None,
                "address_sample": address_sample, "pdu": packet["pdu"],
                "crc_good": packet["crc_good"], "tone_pairs": tone_pairs,
                "offset_hz": offset_hz, "errors": packet["errors"],
                "start_us": packet["start_us"]})
    noise = rng.normal(0, args.noise, samples.shape) + 1j * rng.normal(0, args.noise, samples.shape)
    samples += noise
    quantised_i = np.clip(np.round(samples.real), -2048, 2047).astype(int)
    quantised_q = np.clip(np.round(samples.imag), -2048, 2047).astype(int)

    # Frames of 34 to 38 cycles, bins at least two cycles apart
    frame_start = 20
    frames = []
    stops = [{} for _ in STOPS]
    last_bin = None
    with open(args.out, "w") as out:
        out.write(f"{sample_count}\n")
        for n in range(sample_count):
            length = int(rng.choice([34, 36, 36, 36, 38]))
            start = int(rng.integers(0, 3))
            spare = length - 2 - start - 2 * (SLOTS - 1)
            offsets = []
            cycle = start
            for slot in range(SLOTS):
                offsets.append(cycle)
                step = 2
                if spare > 0 and rng.random() < 0.2:
                    step = 3
                    spare -= 1
                cycle += step
            tag = (frame_start + 100000) & 0xFFFFFFFF
            time_us = n / 4.0
            rx_enable = 0 if abort_window[0] <= time_us < abort_window[1] else 1
            stopped = [k for k, stop in enumerate(STOPS) if stop[0] <= time_us < stop[1]]
            if stopped:
                # No bins in a stop, whose samples are lost
                stop = stops[stopped[0]]
                if not stop:
                    stop["last_bin"] = last_bin
                else:
                    rx_enable = STOPS[stopped[0]][2]
                offsets = [-1] * SLOTS
            else:
                for stop in stops:
                    if stop and "resume" not in stop:
                        stop["resume"] = frame_start + offsets[0]
                last_bin = frame_start + offsets[-1]
            out.write(f"{length} {tag} {rx_enable}\n")
            for slot in range(SLOTS):
                out.write(f"{offsets[slot]} {slot} {SLOT_CHANNELS[slot]} "
                          f"{quantised_i[slot, n] & 0xFFF} {quantised_q[slot, n] & 0xFFF}\n")
            frames.append([frame_start, tag, offsets[0]])
            frame_start += length
    expect["frames"] = frames
    expect["stops"] = stops
    expect["disabled_channel"] = SLOT_CHANNELS[DISABLED_SLOT]
    with open(args.expect, "w") as handle:
        json.dump(expect, handle)


if __name__ == "__main__":
    main()
