#!/usr/bin/env python3
"""Search acquisition of the bit-exact lane model on the chip's own bins."""

import argparse
import hashlib
import os
import sys
from multiprocessing import Pool

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channelizer  # noqa: E402
import lane  # noqa: E402
from adc import channel_offset, pack, quantise, unpack  # noqa: E402
from ble import SAMPLE_RATE, SYMBOL_SAMPLES, Packet, modulate  # noqa: E402
from case_files import expect_words, write_adc, write_expect  # noqa: E402
from receiver import channel_bin  # noqa: E402

HOP = channelizer.HOP

# Rounds of 130 us, each with a packet on 20 of the 40 channels
ROUND_SAMPLES = 130 * SYMBOL_SAMPLES
CHANNELS_PER_ROUND = 20
RAMP_SAMPLES = 2 * SYMBOL_SAMPLES

# Offsets of the model document (one per channel) and of the Core
# Specification's limit, where packets take turns at either sign and half of
# them drift toward the centre at the specification's 400 Hz/us
MODEL_OFFSET_HZ = 20e3
EDGE_OFFSET_HZ = 150e3
DRIFT_HZ_PER_US = 400.0

RUNS = {
    # name: packets, amplitude range, noise power over the band, Length range, MAX_ERRORS, offsets, seed
    "level": (3000, (2.2, 2.2), 2.0, (0, 2), 2, "model", 41),
    "clean": (1200, (2.2, 2.7), 0.0, (0, 4), 0, "model", 42),
    "offset": (800, (3.0, 3.0), 0.0, (0, 4), 0, "edge", 43),
}

# Samples from the completing sample to the newest sample of the deciding bin
# set for a stamp 223 to 332 cycles after the completing sample, the host's
# window in the interface document (section Time stamps)
DECIDING_WINDOW = (72, 144)

# Valid access addresses, Core Specification Vol 6, Part B, section 2.1.2,
# the rules that shape the bit pattern
ADVERTISING_ADDRESS = 0x8E89BED6


def longest_run(value):
    bits = [(value >> position) & 1 for position in range(32)]
    longest = run = 1
    for position in range(1, 32):
        run = run + 1 if bits[position] == bits[position - 1] else 1
        longest = max(longest, run)
    return longest


def transitions(value, count=32):
    bits = [(value >> position) & 1 for position in range(32)][32 - count:]
    return sum(bits[position] != bits[position - 1] for position in range(1, len(bits)))


def valid_address(value):
    octets = [(value >> (8 * index)) & 0xFF for index in range(4)]
    return (longest_run(value) <= 6 and value != ADVERTISING_ADDRESS and len(set(octets)) > 1
            and transitions(value) <= 24 and transitions(value, 6) >= 2
            and bin(value ^ ADVERTISING_ADDRESS).count("1") > 1)


def table(generator, limit):
    entries = []
    while len(entries) < 2:
        address = int(generator.integers(0, 1 << 32))
        if valid_address(address) and all(address != entry[0] for entry in entries):
            entries.append((address, int(generator.integers(0, 1 << 24)), 1, limit))
    return entries


def plan(name, seed_shift=0):
    """Packets of a run and the length of its ADC stream."""
    count, amplitude, noise, lengths, limit, offsets, seed = RUNS[name]
    seed += seed_shift
    generator = np.random.default_rng(seed)
    entries = table(generator, limit)
    channel_hz = generator.uniform(-MODEL_OFFSET_HZ, MODEL_OFFSET_HZ, 40)
    sign = generator.choice([-1.0, 1.0], 40)
    turn = np.zeros(40, dtype=int)
    packets = []
    rounds = -(-count // CHANNELS_PER_ROUND)
    for number in range(rounds):
        chosen = generator.permutation(40)[:CHANNELS_PER_ROUND]
        for channel in sorted(int(value) for value in chosen):
            if len(packets) == count:
                break
            entry = int(generator.integers(0, 2))
            payload = generator.integers(0, 256, int(generator.integers(lengths[0], lengths[1] + 1))).tolist()
            bits = generator.integers(0, 2, 3).tolist()
            air = (8 + 32 + 16 + 8 * len(payload) + 24) * SYMBOL_SAMPLES
            first = number * ROUND_SAMPLES + RAMP_SAMPLES
            last = (number + 1) * ROUND_SAMPLES - air - 2 * RAMP_SAMPLES
            start = int(generator.integers(first, last + 1))
            drift = 0.0
            if offsets == "model":
                offset = float(channel_hz[channel])
            else:
                sign[channel] = -sign[channel]
                offset = sign[channel] * EDGE_OFFSET_HZ
                if turn[channel] % 2:
                    drift = -sign[channel] * DRIFT_HZ_PER_US
                turn[channel] += 1
            address, crc_initial = entries[entry][:2]
            packet = Packet(channel, entry, address, crc_initial, payload, start, nesn=bits[0], sn=bits[1],
                            md=bits[2], frequency_offset=offset, phase=float(generator.uniform(0, 2 * np.pi)))
            packet.amplitude = float(generator.uniform(*amplitude))
            packet.drift = drift
            packets.append(packet)
    packets.sort(key=lambda item: (item.completing_sample(), item.channel))
    return entries, packets, rounds * ROUND_SAMPLES, noise, seed


def band(packets, length, noise_power, seed):
    """The ADC model's band with each packet's own amplitude and drift from its first preamble sample."""
    samples = np.zeros(length, dtype=complex)
    for packet in packets:
        wave, first = modulate(packet)
        index = np.arange(first, first + len(wave))
        time = (index - packet.start) / SAMPLE_RATE
        frequency = channel_offset(packet.channel) + packet.frequency_offset
        phase = 2 * np.pi * (frequency * time + 0.5 * packet.drift * 1e6 * time * time) + packet.phase
        samples[index] += packet.amplitude * wave * np.exp(1j * phase)
    generator = np.random.default_rng(seed + 100)
    deviation = np.sqrt(noise_power / 2)
    samples += deviation * (generator.standard_normal(length) + 1j * generator.standard_normal(length))
    return samples


def channelize_part(arguments):
    words, first_frame, frames = arguments
    real, imag = unpack(words)
    history = channelizer.TAPS // HOP - 1
    begin = max(first_frame - history, 0)
    if (first_frame - begin) % 2:
        begin -= 1
    samples = real[begin * HOP:(first_frame + frames) * HOP] + 1j * imag[begin * HOP:(first_frame + frames) * HOP]
    return channelizer.channelize(samples)[first_frame - begin:]


def bins_of(words, cache, jobs):
    """The channelizer's bit-exact bins of a stream, cached by the stream and the model."""
    digest = hashlib.sha256(np.asarray(words, dtype=np.int32).tobytes())
    for source in ("channelizer.py", "pfb_coefficients.py"):
        with open(os.path.join(ROOT, "model", source), "rb") as handle:
            digest.update(handle.read())
    path = os.path.join(cache, f"bins.{digest.hexdigest()[:16]}.npy")
    if os.path.exists(path):
        return np.load(path)
    frames = len(words) // HOP
    parts = 4 * jobs
    edges = [frames * part // parts for part in range(parts + 1)]
    tasks = [(words, edges[part], edges[part + 1] - edges[part]) for part in range(parts)]
    with Pool(jobs) as pool:
        bins = np.concatenate(pool.map(channelize_part, tasks))
    os.makedirs(cache, exist_ok=True)
    np.save(path + ".tmp.npy", bins)
    os.replace(path + ".tmp.npy", path)
    return bins


def receive(arguments):
    """OPEN and CLOSE of one slot of the bit-exact lane over its whole bin stream."""
    stream, channel, entries = arguments
    slot = lane.Slot(channel, entries)
    opens = []
    closes = []
    for frame, value in enumerate(stream):
        before = slot.state
        entry = slot.visit(int(value.real), int(value.imag))
        if entry is not None:
            opens.append((frame, entry))
        if before != lane.SEARCH and slot.state == lane.SEARCH:
            closes.append((frame, slot.crc == 0))
    return channel, opens, closes


def judge(packets, results):
    """Outcome of every packet, the OPENs that no packet explains and the stamp offsets."""
    outcome = ["lost"] * len(packets)
    offsets = [None] * len(packets)
    unexplained = []
    by_channel = {}
    for index, packet in enumerate(packets):
        by_channel.setdefault(packet.channel, []).append(index)
    for channel, opens, closes in results:
        for frame, entry in opens:
            newest = frame * HOP + HOP - 1
            owners = [index for index in by_channel.get(channel, [])
                      if packets[index].start <= newest <= packets[index].end() + lane.OPEN_DISTANCE]
            if not owners:
                unexplained.append((channel, frame))
                continue
            index = owners[0]
            packet = packets[index]
            crc_good = [good for end, good in closes if end > frame][:1]
            on_time = DECIDING_WINDOW[0] <= newest - packet.completing_sample() <= DECIDING_WINDOW[1]
            if outcome[index] != "lost":
                outcome[index] = "misframed"
            elif on_time and entry == packet.entry and crc_good == [True]:
                outcome[index] = "received"
                offsets[index] = newest - packet.completing_sample()
            else:
                outcome[index] = "misframed"
    return outcome, offsets, unexplained


def write_case(folder, entries, packets, length, words, offsets):
    """The run as a bench case, for the lane unit testbench's chain mode."""
    os.makedirs(folder, exist_ok=True)
    command = "tests/unit/lane/acquisition.py --write"
    write_adc(os.path.join(folder, "adc.mem"), words, command)
    deciding = [None if offset is None else packet.completing_sample() + offset
                for packet, offset in zip(packets, offsets)]
    write_expect(os.path.join(folder, "expect.mem"), expect_words(length, entries, packets, deciding, 0), command)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "lane", "acquisition"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--write", help="folder for the runs as bench cases")
    parser.add_argument("--show", type=int, default=10)
    parser.add_argument("--seed-shift", type=int, default=0, help="added to every run's seed")
    args = parser.parse_args()

    verdict = 0
    for name in args.runs:
        entries, packets, length, noise, seed = plan(name, args.seed_shift)
        words = pack(*quantise(band(packets, length, noise, seed)))
        bins = bins_of(words, args.work, args.jobs)
        channels = sorted(set(packet.channel for packet in packets))
        tasks = [(bins[:, channel_bin(channel)], channel, entries) for channel in channels]
        with Pool(args.jobs) as pool:
            results = pool.map(receive, tasks)
        outcome, offsets, unexplained = judge(packets, results)
        counts = {kind: outcome.count(kind) for kind in ("received", "lost", "misframed")}
        stamps = [offset for offset in offsets if offset is not None]
        spread = f"{min(stamps)} to {max(stamps)}" if stamps else "none"
        print(f"RUN {name}: packets {len(packets)} received {counts['received']} lost {counts['lost']} "
              f"misframed {counts['misframed']} unexplained {len(unexplained)} "
              f"loss {100.0 * counts['lost'] / len(packets):.2f}% "
              f"misframing {100.0 * counts['misframed'] / len(packets):.2f}% "
              f"deciding sample after completing {spread}")
        shown = 0
        for packet, kind in zip(packets, outcome):
            if kind != "received" and shown < args.show:
                shown += 1
                print(f"MISS {name} {kind}: channel {packet.channel} address {packet.access_address:08x} "
                      f"completing {packet.completing_sample()} offset {packet.frequency_offset / 1e3:.1f} kHz "
                      f"drift {packet.drift:.0f} Hz/us")
        for channel, frame in unexplained[:args.show]:
            print(f"MISS {name} unexplained OPEN: channel {channel} frame {frame}")
        if args.write:
            write_case(os.path.join(args.write, name), entries, packets, length, words, offsets)
        if counts["received"] != len(packets) or unexplained:
            verdict = 1
    print("ACQUISITION PASS" if verdict == 0 else "ACQUISITION FAIL")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
