#!/usr/bin/env python3
"""Search acquisition of the bit-exact lane model on the chip's own bins."""

import argparse
import hashlib
import inspect
import os
import sys
from multiprocessing import Pool

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import channelizer  # noqa: E402
import lane  # noqa: E402
from adc import channel_offset, pack, quantise, unpack  # noqa: E402
from ble import SAMPLE_RATE, SYMBOL_SAMPLES, Packet, modulate  # noqa: E402
from case_files import expect_words, write_adc, write_expect  # noqa: E402
from receiver import channel_bin  # noqa: E402

HOP = channelizer.HOP
RAMP_SAMPLES = 2 * SYMBOL_SAMPLES

# Offsets of the model document, and of the Core Specification's limit with
# its drift of 400 Hz/us
MODEL_OFFSET_HZ = 20e3
EDGE_OFFSET_HZ = 150e3
DRIFT_HZ_PER_US = 400.0


class Run:
    """One acquisition run: its signal, its table and its draws."""

    def __init__(self, seed, draws, packets, channels, amplitude, noise, lengths, limit,
                 offsets="model", index=0.5, round_us=130, aligned=True, follow_us=None,
                 ramp="alternation", jitter_us=4, addresses=(), entry=None):
        self.seed = seed
        self.draws = draws
        self.packets = packets
        self.channels = channels
        self.amplitude = amplitude
        self.noise = noise
        self.lengths = lengths
        self.limit = limit
        self.offsets = offsets
        self.index = index
        self.round_samples = round_us * SYMBOL_SAMPLES
        self.aligned = aligned
        self.follow = None if follow_us is None else (follow_us[0] * SYMBOL_SAMPLES, follow_us[1] * SYMBOL_SAMPLES)
        self.ramp = ramp
        self.jitter = jitter_us * SYMBOL_SAMPLES
        self.addresses = tuple(addresses)
        self.entry = entry


# Packets are per draw. In every run but drift the packets of a round begin
# within 4 us of each other, as in the chip testbench's receiver cases, and
# twenty channels at a time are every other channel, the even ones in one
# round and the odd ones in the next. The offset runs put each channel's
# packets at +150 and -150 kHz in turn. The drift run does the same with
# starts anywhere in the round, on any twenty channels, and lets every second
# packet of a channel drift toward the centre from its first preamble bit.
# The follow run sends a second packet on each channel of a round 4 to 30 us
# after the end of the first. The runs named after a ramp send the first
# preamble bit's frequency or the bare carrier under the rising ramp, and at
# the model document's level their rounds begin within 10 us. A run named
# after an address gives entry 0 that address and sends every packet to it,
# and the pair run gives its two entries two such addresses, since addresses
# that begin with runs of equal bits leave the search the fewest transitions.
RUNS = {
    "clean": Run(42, 8, 760, 20, (2.2, 2.7), 0.0, (0, 4), 0),
    "level": Run(41, 8, 756, 12, (2.2, 2.2), 2.0, (0, 2), 2),
    "offset_045": Run(44, 6, 200, 20, (3.0, 3.0), 0.0, (0, 4), 0, "edge", 0.45),
    "offset_050": Run(43, 6, 200, 20, (3.0, 3.0), 0.0, (0, 4), 0, "edge", 0.5),
    "offset_055": Run(45, 6, 200, 20, (3.0, 3.0), 0.0, (0, 4), 0, "edge", 0.55),
    "drift": Run(46, 4, 200, 20, (3.0, 3.0), 0.0, (0, 4), 0, "drift", 0.5, aligned=False),
    "follow": Run(47, 4, 400, 20, (2.2, 2.7), 0.0, (0, 4), 0, round_us=270, follow_us=(4, 30)),
    "level_first_f678e97c": Run(48, 4, 720, 20, (2.2, 2.2), 2.0, (0, 2), 2, ramp="first", jitter_us=10,
                                addresses=(0xF678E97C,), entry=0),
    "level_first_5db330b7": Run(49, 4, 720, 20, (2.2, 2.2), 2.0, (0, 2), 2, ramp="first", jitter_us=10,
                                addresses=(0x5DB330B7,), entry=0),
    "level_first_c83dbb77": Run(50, 4, 720, 20, (2.2, 2.2), 2.0, (0, 2), 2, ramp="first", jitter_us=10,
                                addresses=(0xC83DBB77,), entry=0),
    "level_first_c90af0c8": Run(51, 4, 720, 20, (2.2, 2.2), 2.0, (0, 2), 2, ramp="first", jitter_us=10,
                                addresses=(0xC90AF0C8,), entry=0),
    "level_first_d2283cdf": Run(52, 4, 720, 20, (2.2, 2.2), 2.0, (0, 2), 2, ramp="first", jitter_us=10,
                                addresses=(0xD2283CDF,), entry=0),
    "level_first_pair": Run(53, 128, 720, 20, (2.2, 2.2), 2.0, (0, 2), 2, ramp="first", jitter_us=10,
                            addresses=(0xF678E97C, 0x5DB330B7)),
    "level_carrier_pair": Run(66, 64, 720, 20, (2.2, 2.2), 2.0, (0, 2), 2, ramp="carrier", jitter_us=10,
                              addresses=(0xF678E97C, 0x5DB330B7)),
    "level_first": Run(54, 8, 720, 20, (2.2, 2.2), 2.0, (0, 2), 2, ramp="first", jitter_us=10),
    "level_carrier_f678e97c": Run(55, 4, 720, 20, (2.2, 2.2), 2.0, (0, 2), 2, ramp="carrier", jitter_us=10,
                                  addresses=(0xF678E97C,), entry=0),
    "level_carrier_c83dbb77": Run(56, 16, 720, 20, (2.2, 2.2), 2.0, (0, 2), 2, ramp="carrier", jitter_us=10,
                                  addresses=(0xC83DBB77,), entry=0),
    "level_carrier_8e89bed6": Run(65, 24, 720, 20, (2.2, 2.2), 2.0, (0, 2), 2, ramp="carrier", jitter_us=10,
                                  addresses=(0x8E89BED6,), entry=0),
    "clean_first": Run(57, 8, 720, 20, (2.2, 2.7), 0.0, (0, 4), 0, ramp="first"),
    "clean_carrier": Run(58, 8, 720, 20, (2.2, 2.7), 0.0, (0, 4), 0, ramp="carrier"),
    "offset_045_first": Run(59, 8, 400, 20, (3.0, 3.0), 0.0, (0, 4), 0, "edge", 0.45, ramp="first"),
    "offset_050_first": Run(60, 8, 400, 20, (3.0, 3.0), 0.0, (0, 4), 0, "edge", 0.5, ramp="first"),
    "offset_055_first": Run(61, 8, 400, 20, (3.0, 3.0), 0.0, (0, 4), 0, "edge", 0.55, ramp="first"),
    "offset_045_carrier": Run(63, 8, 400, 20, (3.0, 3.0), 0.0, (0, 4), 0, "edge", 0.45, ramp="carrier"),
    "offset_050_carrier": Run(62, 8, 400, 20, (3.0, 3.0), 0.0, (0, 4), 0, "edge", 0.5, ramp="carrier"),
    "offset_055_carrier": Run(64, 8, 400, 20, (3.0, 3.0), 0.0, (0, 4), 0, "edge", 0.55, ramp="carrier"),
    "offset_ends_first": Run(67, 80, 400, 20, (3.0, 3.0), 0.0, (0, 4), 0, "edge", (0.45, 0.55), ramp="first"),
    "offset_ends_carrier": Run(68, 80, 400, 20, (3.0, 3.0), 0.0, (0, 4), 0, "edge", (0.45, 0.55),
                               ramp="carrier"),
    "edge_045_first": Run(69, 600, 160, 20, (3.0, 3.0), 0.0, (0, 4), 2, "edge", 0.45, ramp="first", jitter_us=10),
    "edge_050_first": Run(70, 600, 160, 20, (3.0, 3.0), 0.0, (0, 4), 2, "edge", 0.5, ramp="first", jitter_us=10),
    "edge_055_first": Run(71, 600, 160, 20, (3.0, 3.0), 0.0, (0, 4), 2, "edge", 0.55, ramp="first", jitter_us=10),
    "edge_045_first_pair": Run(72, 25, 160, 20, (3.0, 3.0), 0.0, (0, 4), 2, "edge", 0.45, ramp="first",
                               jitter_us=10, addresses=(0x67363363, 0x398CC323)),
    "edge_050_first_pair": Run(73, 25, 160, 20, (3.0, 3.0), 0.0, (0, 4), 2, "edge", 0.5, ramp="first",
                               jitter_us=10, addresses=(0x67363363, 0x398CC323)),
    "edge_055_first_pair": Run(74, 25, 160, 20, (3.0, 3.0), 0.0, (0, 4), 2, "edge", 0.55, ramp="first",
                               jitter_us=10, addresses=(0x67363363, 0x398CC323)),
}

# Draws of the chip bench's receiver cases, made as scripts/receiver_draws.py
# makes them, with the draws that each run takes and what every packet sends
# under the rising ramp
BENCH_RUNS = {
    "bench_noise": ("noise", (6,), "alternation"),
    "bench_noise_carrier": ("noise", (0, 1), "carrier"),
}

# Seeds of the draws of one run lie this far apart
DRAW_SEEDS = 1000

# A packet whose preamble starts within this time of the end of the previous
# packet on its channel counts as following it
FOLLOW_SAMPLES = 30 * SYMBOL_SAMPLES

# Samples from the completing sample to the newest sample of the deciding bin
# set for a stamp 223 to 332 cycles after the completing sample, the host's
# window in the interface document (section Time stamps)
DECIDING_WINDOW = (72, 144)

# Valid access addresses, Core Specification Vol 6, Part B, section 2.1.2,
# the rules that shape the bit pattern
ADVERTISING_ADDRESS = 0x8E89BED6

OUTCOMES = ("received", "lost", "misframed", "late")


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


def table(generator, limit, addresses=()):
    """Two entries, the given addresses first, then random valid ones."""
    entries = []
    for address in addresses:
        # The chip bench's cases give the advertising address to entry 0 on
        # every channel, so a run may name it although no data channel takes it
        if address != ADVERTISING_ADDRESS and not valid_address(address):
            raise ValueError(f"access address {address:08x} is not valid")
        entries.append((address, int(generator.integers(0, 1 << 24)), 1, limit))
    while len(entries) < 2:
        address = int(generator.integers(0, 1 << 32))
        if valid_address(address) and all(address != entry[0] for entry in entries):
            entries.append((address, int(generator.integers(0, 1 << 24)), 1, limit))
    return entries


def air_samples(length):
    return (8 + 32 + 16 + 8 * length + 24) * SYMBOL_SAMPLES


def plan(run, seed):
    """Table and packets of one draw, and the length of its ADC stream."""
    generator = np.random.default_rng(seed)
    entries = table(generator, run.limit, run.addresses)
    sign = generator.choice([-1.0, 1.0], 40)
    turn = np.zeros(40, dtype=int)
    per_channel = 1 if run.follow is None else 2
    rounds = -(-run.packets // (run.channels * per_channel))
    packets = []
    for number in range(rounds):
        if run.aligned and run.channels == 20:
            chosen = range(number % 2, 40, 2)
        else:
            chosen = sorted(int(value) for value in generator.permutation(40)[:run.channels])
        for channel in chosen:
            lengths = [int(generator.integers(run.lengths[0], run.lengths[1] + 1)) for _ in range(per_channel)]
            gap = 0 if run.follow is None else int(generator.integers(run.follow[0], run.follow[1] + 1))
            first = number * run.round_samples + RAMP_SAMPLES
            if run.aligned:
                start = first + int(generator.integers(0, run.jitter))
            else:
                span = sum(air_samples(length) for length in lengths) + gap
                last = (number + 1) * run.round_samples - span - 2 * RAMP_SAMPLES
                start = int(generator.integers(first, last + 1))
            for length in lengths:
                if len(packets) == run.packets:
                    break
                packets.append(packet(generator, run, entries, channel, length, start, sign, turn))
                start = packets[-1].end() + gap
    packets.sort(key=lambda item: (item.completing_sample(), item.channel))
    return entries, packets, rounds * run.round_samples


def packet(generator, run, entries, channel, length, start, sign, turn):
    entry = int(generator.integers(0, 2))
    if run.entry is not None:
        entry = run.entry
    payload = generator.integers(0, 256, length).tolist()
    bits = generator.integers(0, 2, 3).tolist()
    drift = 0.0
    if run.offsets == "model":
        offset = float(generator.uniform(-MODEL_OFFSET_HZ, MODEL_OFFSET_HZ))
    else:
        sign[channel] = -sign[channel]
        offset = sign[channel] * EDGE_OFFSET_HZ
        if run.offsets == "drift" and turn[channel] % 2:
            drift = -sign[channel] * DRIFT_HZ_PER_US
        turn[channel] += 1
    index = run.index
    if isinstance(index, tuple):
        index = float(generator.choice(index))
    address, crc_initial = entries[entry][:2]
    result = Packet(channel, entry, address, crc_initial, payload, start, nesn=bits[0], sn=bits[1], md=bits[2],
                    frequency_offset=offset, phase=float(generator.uniform(0, 2 * np.pi)),
                    modulation_index=index, ramp=run.ramp)
    result.amplitude = float(generator.uniform(*run.amplitude))
    result.drift = drift
    return result


def idle_states(packets, noise):
    """What each packet's channel carries before its preamble: quiet, noise or the end of a packet."""
    last_end = {}
    states = []
    for packet in sorted(packets, key=lambda item: item.start):
        previous = last_end.get(packet.channel)
        if previous is not None and packet.start - previous <= FOLLOW_SAMPLES:
            states.append((packet, "after a packet"))
        else:
            states.append((packet, "noise" if noise else "quiet"))
        last_end[packet.channel] = packet.end()
    return {id(packet): state for packet, state in states}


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
    # The transform's phase correction follows the frame's parity, so every
    # part starts on an even frame
    begin = max(first_frame - history, 0)
    begin -= begin % 2
    samples = real[begin * HOP:(first_frame + frames) * HOP] + 1j * imag[begin * HOP:(first_frame + frames) * HOP]
    return channelizer.channelize(samples)[first_frame - begin:]


def bins_of(words, cache, pool, jobs):
    """The channelizer's bit-exact bins of a stream, cached by the stream and the model."""
    digest = hashlib.sha256(np.asarray(words, dtype=np.int32).tobytes())
    for source in ("channelizer.py", "pfb_coefficients.py"):
        with open(os.path.join(ROOT, "model", source), "rb") as handle:
            digest.update(handle.read())
    digest.update(inspect.getsource(channelize_part).encode())
    path = os.path.join(cache, f"bins.{digest.hexdigest()[:16]}.npy")
    if os.path.exists(path):
        return np.load(path)
    frames = len(words) // HOP
    parts = 4 * jobs
    edges = [frames * part // parts for part in range(parts + 1)]
    tasks = [(words, edges[part], edges[part + 1] - edges[part]) for part in range(parts)]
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
    """Outcome of every packet, the OPENs that no packet explains and the stamp offsets.

    A packet is misframed when it opens with another entry, closes with a bad
    CRC or opens twice, and late when its stamp misses the host's window.
    """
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
            distance = newest - packet.completing_sample()
            if outcome[index] != "lost" or entry != packet.entry or crc_good != [True]:
                outcome[index] = "misframed"
                offsets[index] = None
            elif not DECIDING_WINDOW[0] <= distance <= DECIDING_WINDOW[1]:
                outcome[index] = "late"
            else:
                outcome[index] = "received"
                offsets[index] = distance
    return outcome, offsets, unexplained


def write_case(folder, entries, packets, length, words, offsets):
    """The draw as a bench case, for the lane unit testbench's chain mode."""
    os.makedirs(folder, exist_ok=True)
    command = "tests/unit/lane/acquisition.py --write"
    write_adc(os.path.join(folder, "adc.mem"), words, command)
    deciding = [None if offset is None else packet.completing_sample() + offset
                for packet, offset in zip(packets, offsets)]
    write_expect(os.path.join(folder, "expect.mem"), expect_words(length, entries, packets, deciding, 0), command)


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}%" if whole else "none"


def summary(counts, total, unexplained):
    return (f"packets {total} received {counts['received']} lost {counts['lost']} "
            f"misframed {counts['misframed']} late {counts['late']} unexplained {unexplained} "
            f"loss {percent(counts['lost'], total)} "
            f"not received {percent(total - counts['received'], total)}")


def draw(name, number, seed, args, pool):
    """Runs one draw of a run. Returns its tallies."""
    run = RUNS[name]
    entries, packets, length = plan(run, seed)
    words = pack(*quantise(band(packets, length, run.noise, seed)))
    return receive_draw(name, number, seed, entries, packets, length, words, run.noise, 0, args, pool)


def bench_draw(case, number, ramp, args, pool):
    """Runs draw k of one of the chip bench's receiver cases, made as scripts/receiver_draws.py makes it.

    The lanes see the case's frames of zeros from the ADC reset ahead of it,
    as in the bench.
    """
    import make_cases
    import receiver_draws
    seed, packets, length, words = receiver_draws.make_draw(case, number, None, ramp)
    lead = make_cases.LEAD.get(case, make_cases.LEAD_FRAMES)
    name = f"bench_{case}" if ramp == "alternation" else f"bench_{case}_{ramp}"
    return receive_draw(name, number, seed, make_cases.case_entries(case), packets, length, words,
                        case not in make_cases.NOISE_FREE, lead, args, pool)


def receive_draw(name, number, seed, entries, packets, length, words, noise, lead, args, pool):
    """Receives a draw on the bit-exact model and prints its result and every miss.

    Returns its tallies and whether it failed.
    """
    label = f"{name} {number}"
    streamed = np.concatenate([np.zeros(lead * HOP, dtype=np.asarray(words).dtype), words])
    bins = bins_of(streamed, args.work, pool, args.jobs)
    channels = sorted(set(packet.channel for packet in packets))
    tasks = [(bins[:, channel_bin(channel)], channel, entries) for channel in channels]
    results = [(channel, [(frame - lead, entry) for frame, entry in opens],
                [(frame - lead, good) for frame, good in closes])
               for channel, opens, closes in pool.map(receive, tasks)]
    outcome, offsets, unexplained = judge(packets, results)
    counts = {kind: outcome.count(kind) for kind in OUTCOMES}
    states = idle_states(packets, noise)
    missed = [position for position, kind in enumerate(outcome) if kind != "received"]

    print(f"DRAW {label} seed {seed}: {summary(counts, len(packets), len(unexplained))}", flush=True)
    for position in missed:
        print(miss_report(label, position, packets[position], outcome[position], states))
    for channel, frame in unexplained:
        print(f"MISS {label} unexplained OPEN: channel {channel} frame {frame}")
    if args.write:
        write_case(os.path.join(args.write, f"{name}_{number}"), entries, packets, length, words, offsets)
    before = {}
    for packet in packets:
        before[states[id(packet)]] = before.get(states[id(packet)], 0) + 1
    stamps = [offset for offset in offsets if offset is not None]
    return counts, len(packets), len(unexplained), stamps, before, bool(missed or unexplained)


def miss_report(label, position, packet, kind, states):
    amplitude = 2.2 if packet.amplitude is None else packet.amplitude
    return (f"MISS {label} {kind}: packet {position} channel {packet.channel} "
            f"address {packet.access_address:08x} amplitude {amplitude:.2f} "
            f"completing {packet.completing_sample()} offset {packet.frequency_offset / 1e3:.1f} kHz "
            f"drift {getattr(packet, 'drift', 0.0):.0f} Hz/us index {packet.modulation_index} "
            f"before it {states[id(packet)]}")


def main():
    runs = list(RUNS) + list(BENCH_RUNS)
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=runs)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "lane", "acquisition"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--draws", type=int, help="draws of each run, in place of the run's own number")
    parser.add_argument("--draw", help="only these draws of each run, a list such as 2,5")
    parser.add_argument("--write", help="folder for the draws as bench cases, one folder RUN_DRAW each")
    parser.add_argument("--seed-shift", type=int, default=0, help="added to every draw's seed")
    args = parser.parse_args()
    unknown = [name for name in args.runs if name not in runs]
    if unknown:
        parser.error(f"unknown runs {unknown}, known {runs}")

    verdict = 0
    totals = {kind: 0 for kind in OUTCOMES}
    total_unexplained = 0
    with Pool(args.jobs) as pool:
        for name in args.runs:
            counts = {kind: 0 for kind in OUTCOMES}
            total = 0
            unexplained = 0
            stamps = []
            before = {}
            failed_draws = 0
            if name in BENCH_RUNS:
                draws = BENCH_RUNS[name][1]
            else:
                draws = range(RUNS[name].draws if args.draws is None else args.draws)
            if args.draw:
                draws = [int(value) for value in args.draw.split(",")]
            for number in draws:
                if name in BENCH_RUNS:
                    case, _, ramp = BENCH_RUNS[name]
                    result = bench_draw(case, number, ramp, args, pool)
                else:
                    seed = RUNS[name].seed + args.seed_shift + DRAW_SEEDS * number
                    result = draw(name, number, seed, args, pool)
                for kind in OUTCOMES:
                    counts[kind] += result[0][kind]
                total += result[1]
                unexplained += result[2]
                stamps += result[3]
                for state, value in result[4].items():
                    before[state] = before.get(state, 0) + value
                if result[5]:
                    failed_draws += 1
            spread = f"{min(stamps)} to {max(stamps)}" if stamps else "none"
            states = ", ".join(f"{state} {value}" for state, value in sorted(before.items()))
            print(f"RUN {name}: draws {len(draws)} failed {failed_draws} "
                  f"{summary(counts, total, unexplained)} "
                  f"deciding sample after completing {spread}, before the preamble {states}", flush=True)
            for kind in OUTCOMES:
                totals[kind] += counts[kind]
            total_unexplained += unexplained
            # A run that sent no packet judged nothing
            if failed_draws or not total:
                verdict = 1
    print(f"TOTAL {summary(totals, sum(totals.values()), total_unexplained)}")
    print("ACQUISITION PASS" if verdict == 0 else "ACQUISITION FAIL")
    return verdict


if __name__ == "__main__":
    sys.exit(main())
