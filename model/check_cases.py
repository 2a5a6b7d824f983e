#!/usr/bin/env python3
# Reference receiver run over the committed bench cases
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from adc import NOISE_POWER, pack, quantise, unpack
from case_files import FLAG_CRC_GOOD, FLAG_RECEIVED, case_names, entry_limit, read_expect, read_words
import channelizer
import make_cases
import pfb_coefficients
import receiver

# An eighth of a bit either way
COMPLETING_TOLERANCE = 12

# Largest phase step error accepted from the float receiver, in 1/256 turn
STEP_TOLERANCE = 20

# Alignments within a bit of each other belong to one packet
SAME_PACKET = 48


def bank(exact):
    """The channelizer's bit-exact model, or a float bank with its prototype."""
    if exact:
        return channelizer.channelize
    taps = pfb_coefficients.coefficients().astype(float)
    taps = taps / taps.sum()
    return lambda samples: receiver.float_bank(samples, taps)


def intended_errors(name):
    maker, seed = make_cases.CASES[name]
    packets, _ = maker(np.random.default_rng(seed))
    packets.sort(key=lambda item: (item.completing_sample(), item.channel))
    return [len(item.aa_errors) for item in packets]


def receive(words, entries, channelize):
    real, imag = unpack(words)
    bins = channelize(real + 1j * imag)
    found = []
    for channel in range(40):
        stream = bins[:, receiver.channel_bin(channel)]
        metric = receiver.bit_metric(stream)
        for entry, item in enumerate(entries):
            address, crc_initial, enable = item[:3]
            if not enable:
                continue
            for detection in receiver.search(metric, address, 3):
                detection.channel = channel
                detection.entry = entry
                detection.limit = entry_limit(item)
                if detection.errors <= detection.limit:
                    if receiver.decode(stream, metric, detection, channel, crc_initial) is None:
                        detection.pdu = None
                found.append(detection)
    return found


def packet_end(packet):
    """First sample after the packet's last bit."""
    tone_us = 2 * len(packet.phase_steps) - 4 if packet.phase_steps else 0
    return packet.completing_sample + 1 + ((len(packet.pdu) + 3) * 8 + tone_us) * 96


def pdu_bit_errors(expected, received):
    if received is None or len(received) != len(expected):
        return None
    return sum(bin(a ^ b).count("1") for a, b in zip(expected, received))


def check(name, case, words, found, errors_intended, report):
    failures = []
    used = set()
    eyes = []
    step_errors = []
    distances = []
    rejected = []
    bit_errors = 0
    bits = 0
    for number, packet in enumerate(case.packets):
        label = f"{name} packet {number} (channel {packet.channel})"
        near = [index for index, detection in enumerate(found)
                if detection.channel == packet.channel and detection.entry == packet.entry
                and abs(detection.completing_sample - packet.completing_sample) < SAME_PACKET]
        used.update(near)
        matched = [found[index] for index in near if found[index].errors <= found[index].limit]
        if not packet.flags & FLAG_RECEIVED:
            rejected.extend(found[index].errors for index in near)
            if matched:
                failures.append(f"{label}: matched with {matched[0].errors} address errors")
            continue
        if len(matched) != 1:
            failures.append(f"{label}: {len(matched)} matches")
            continue
        detection = matched[0]
        if detection.errors > errors_intended[number]:
            failures.append(f"{label}: {detection.errors} address errors, {errors_intended[number]} sent")
        errors = pdu_bit_errors(packet.pdu, detection.pdu)
        if errors is None:
            failures.append(f"{label}: PDU not decoded")
            continue
        bit_errors += errors
        bits += 8 * len(packet.pdu)
        if errors:
            failures.append(f"{label}: {errors} PDU bit errors")
        if detection.crc_good != bool(packet.flags & FLAG_CRC_GOOD):
            failures.append(f"{label}: CRC good {detection.crc_good}")
        distance = detection.completing_sample - packet.completing_sample
        distances.append(distance)
        if abs(distance) > COMPLETING_TOLERANCE:
            failures.append(f"{label}: completing sample {detection.completing_sample:.1f}, "
                            f"expected {packet.completing_sample}")
        eyes.append(detection.eye)
        if len(detection.phase_steps) != len(packet.phase_steps):
            failures.append(f"{label}: {len(detection.phase_steps)} IQ pairs")
            continue
        for measured, expected in zip(detection.phase_steps[1:], packet.phase_steps[1:]):
            step_errors.append((measured - expected + 128) % 256 - 128)
    for index, detection in enumerate(found):
        if index not in used and detection.errors <= detection.limit:
            failures.append(f"{name}: unexpected match on channel {detection.channel} entry "
                            f"{detection.entry} near sample {detection.completing_sample:.0f}")
    if len(words) != case.samples:
        failures.append(f"{name}: {len(words)} samples, header says {case.samples}")
    real, imag = unpack(words)
    begin = min(packet.completing_sample for packet in case.packets) + 1 - 40 * 96
    end = max(packet_end(packet) for packet in case.packets)
    real = real[begin:end]
    imag = imag[begin:end]
    received = sum(1 for packet in case.packets if packet.flags & FLAG_RECEIVED)
    step_errors = np.abs(np.array(step_errors)) if step_errors else np.zeros(1)
    if report:
        rails = (real == -32) | (real == 31) | (imag == -32) | (imag == 31)
        print(f"{name}: {len(words)} samples, from {begin} to {end} ADC RMS I "
              f"{np.sqrt(np.mean(real ** 2.0)):.2f} Q {np.sqrt(np.mean(imag ** 2.0)):.2f} LSB, "
              f"{np.mean(rails) * 100:.2f}% at full scale")
        print(f"{name}: {received} packets to receive, {len(case.packets) - received} to reject, "
              f"{bit_errors} PDU bit errors in {bits} bits, smallest eye "
              f"{min(eyes) if eyes else 0:.2f}")
        print(f"{name}: completing sample error {min(distances):+.1f} to {max(distances):+.1f} samples"
              + (f", rejected packets seen with {rejected} address errors" if rejected else ""))
        print(f"{name}: phase step error rms {np.sqrt(np.mean(step_errors ** 2.0)):.2f}, "
              f"largest {step_errors.max():.2f} (1/256 turn)")
    if step_errors.max() > STEP_TOLERANCE:
        failures.append(f"{name}: phase step error {step_errors.max():.1f}")
    return failures


def margin(channelize, steps_db, runs=4):
    """PDU bit errors of the workload with the noise raised, over several noise seeds."""
    maker, seed = make_cases.CASES["workload"]
    packets, length = maker(np.random.default_rng(seed))
    print("noise raised (dB)  PDU bits  bit errors  packets lost  smallest eye")
    for raise_db in steps_db:
        bits = 0
        bit_errors = 0
        lost = 0
        eyes = []
        for run in range(runs):
            samples = make_cases.band(packets, length, noise_power=NOISE_POWER * 10 ** (raise_db / 10),
                                      seed=seed + 100 + run)
            words = pack(*quantise(samples))
            found = receive(words, make_cases.ENTRIES, channelize)
            for packet in packets:
                matched = [item for item in found if item.channel == packet.channel and item.errors <= item.limit
                           and abs(item.completing_sample - packet.completing_sample()) < SAME_PACKET]
                errors = pdu_bit_errors(packet.pdu(), matched[0].pdu) if matched else None
                if errors is None:
                    lost += 1
                    continue
                bits += 8 * len(packet.pdu())
                bit_errors += errors
                eyes.append(matched[0].eye)
        print(f"{raise_db:17.1f}  {bits:8d}  {bit_errors:10d}  {lost:12d}  {min(eyes) if eyes else 0:12.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--margin", action="store_true")
    parser.add_argument("--exact", action="store_true", help="the channelizer's bit-exact model")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    channelize = bank(arguments.exact)
    if arguments.margin:
        margin(channelize, [0, 3, 6, 8, 9, 10, 11, 12])
        return
    names = arguments.names or case_names(arguments.cases)
    failures = []
    for name in names:
        folder = os.path.join(arguments.cases, name)
        case = read_expect(os.path.join(folder, "expect.mem"))
        words = read_words(os.path.join(folder, "adc.mem"))
        found = receive(words, case.entries, channelize)
        result = check(name, case, words, found, intended_errors(name), True)
        failures.extend(result)
    for failure in failures:
        print("FAIL", failure)
    print("MODEL PASS" if not failures else "MODEL FAIL")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
