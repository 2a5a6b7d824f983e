#!/usr/bin/env python3
# Bench cases under tests/cases from fixed seeds
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from adc import NOISE_POWER, band, pack, quantise
from ble import SYMBOL_SAMPLES, AdvertisingPacket, Packet, channel_index
from case_files import LEAD_FRAMES, expect_words, write_adc, write_expect
from lane import deciding_samples

COMMAND = "make cases"

ENTRIES = [
    (0x8E89BED6, 0x555555, 1),
    (0x71764129, 0x3A5C9B, 1),
]

LEAD_IN = 2048
MAX_OFFSET_HZ = 20e3

# Traffic channels, two in each residue of the bin index modulo 3
TRAFFIC_CHANNELS = [2, 9, 16, 23, 30, 37]


def channel_offsets(generator):
    return generator.uniform(-MAX_OFFSET_HZ, MAX_OFFSET_HZ, 40)


def packet(generator, offsets, channel, entry, start, payload_bytes, cte_time=0, **options):
    address, crc_initial, _ = ENTRIES[entry]
    payload = generator.integers(0, 256, payload_bytes).tolist()
    bits = generator.integers(0, 2, 3).tolist()
    return Packet(channel, entry, address, crc_initial, payload, start, cte_time=cte_time,
                  nesn=bits[0], sn=bits[1], md=bits[2],
                  frequency_offset=float(offsets[channel]),
                  phase=float(generator.uniform(0, 2 * np.pi)), **options)


def advertising_channel(channel):
    return channel_index(channel) >= 37


# Data channel packets on the advertising channels (RF 0, 12 and 39) have no
# tone extension, because there bit 5 of the header is ChSel and not CP
def workload(generator):
    offsets = channel_offsets(generator)
    packets = []
    for channel in range(40):
        entry = int(generator.integers(0, 2))
        payload_bytes = int(generator.integers(1, 5))
        cte_time = 0 if advertising_channel(channel) else 20
        packets.append(packet(generator, offsets, channel, entry, LEAD_IN, payload_bytes, cte_time=cte_time))
    return packets, 35040


def single(generator):
    offsets = channel_offsets(generator)
    packets = [
        packet(generator, offsets, 8, 0, LEAD_IN, 3),
        packet(generator, offsets, 27, 1, 16000, 2, cte_time=2),
    ]
    return packets, 29952


# Address errors are placed by hand, so that every lane's matcher meets each
# byte and nibble count: one error in the upper nibble of three bytes, three
# in one nibble or one byte, and the decided bit 31 with one or two others.
ERROR_PLAN = [
    # channel, entry, inverted address bits, bad CRC, tone extension
    (22, 0, (), False, 0),
    (2, 0, (), False, 0),
    (24, 1, (9, 30), False, 2),
    (7, 1, (12, 15), False, 0),
    (20, 1, (7, 14, 23), False, 0),
    (30, 0, (5, 12, 20), False, 0),
    (13, 0, (6, 13, 21), False, 0),
    (11, 1, (1,), False, 0),
    (36, 1, (28, 29, 30), False, 0),
    (31, 1, (20, 21, 23), False, 0),
    (17, 0, (4, 28), False, 0),
    (8, 0, (24, 25, 27), False, 0),
    (37, 0, (3, 31), False, 2),
    (4, 1, (5, 29, 31), False, 0),
    (33, 0, (16, 31), False, 0),
    (5, 1, (), True, 0),
    (39, 1, (13, 14, 15), False, 0),
    (26, 0, (2, 10, 31), False, 0),
]


def errors(generator):
    offsets = channel_offsets(generator)
    packets = []
    for index, (channel, entry, positions, bad_crc, cte_time) in enumerate(ERROR_PLAN):
        start = LEAD_IN + 1536 * index
        packets.append(packet(generator, offsets, channel, entry, start, 2, cte_time=cte_time,
                              aa_errors=positions, crc_error=bad_crc))
    return packets, 40000


def traffic(generator):
    offsets = channel_offsets(generator)
    length = 30000
    packets = []
    for order, channel in enumerate(TRAFFIC_CHANNELS):
        start = LEAD_IN + (8 * order + int(generator.integers(0, 4))) * SYMBOL_SAMPLES
        while True:
            entry = int(generator.integers(0, 2))
            if generator.random() < 0.3:
                candidate = packet(generator, offsets, channel, entry, start, 1, cte_time=2)
            else:
                candidate = packet(generator, offsets, channel, entry, start, int(generator.integers(1, 4)))
            if candidate.end() + 2 * SYMBOL_SAMPLES + 1000 > length:
                break
            packets.append(candidate)

            # Next start about 120 us on, at least 16 us after this packet ends
            period = 120 + int(generator.integers(-4, 5))
            start = max(start + period * SYMBOL_SAMPLES, candidate.end() + 16 * SYMBOL_SAMPLES)
    return packets, length


# Restart: one packet on every channel, its preamble beginning within the
# first 96 samples at its own phase of the symbol, and noise after the last.
# Sample 0 is in bin set 3 after the ADC reset, so every preamble meets the
# filter while it still zeroes the half words written before the reset.
RESTART_LEAD_FRAMES = 3
RESTART_FIRST_START = 0
RESTART_PHASE_STEP = 53
RESTART_LENGTH = 10368


def restart(generator):
    offsets = channel_offsets(generator)
    packets = []
    for channel in range(40):
        entry = int(generator.integers(0, 2))
        start = RESTART_FIRST_START + (RESTART_PHASE_STEP * channel) % SYMBOL_SAMPLES
        packets.append(packet(generator, offsets, channel, entry, start, 1))
    return packets, RESTART_LENGTH


# Limits of release 1.1: each case writes its own MAX_ERRORS to the two
# entries, and every lane gets one packet with 0 to 3 address errors for each
# entry. The inverted bits cover the first address bit, the middle, the last
# bits of the 31-bit count and the decided bit 31.
# The seed of limits_1_3 is the third tried: with 13 the float receiver saw a
# false match beside the end of a packet on the next channel, and with 14 it
# misread one of the three inverted bits at the start of the address. The
# bit-exact lane agreed with the plan on both.
LIMIT_TABLES = {
    "limits_0_1": ((0, 1), 11),
    "limits_2_0": ((2, 0), 12),
    "limits_1_3": ((1, 3), 15),
}
LIMIT_COMMAND = "make aa-cases, with eco/aa_errors/model.patch"

LIMIT_ERRORS = [
    [()],
    [(0,), (16,), (30,), (31,)],
    [(0, 31), (15, 16), (30, 31), (0, 30)],
    [(0, 16, 31), (0, 15, 30), (29, 30, 31), (0, 1, 2)],
]
LIMIT_SPACING = 8 * SYMBOL_SAMPLES
LIMIT_LENGTH = 30000


def lane_channels():
    """RF channels of each lane, from the bin index modulo 3."""
    lanes = [[], [], []]
    for channel in range(40):
        lanes[((channel - 19) % 48) % 3].append(channel)
    return lanes


def limits(generator, number):
    offsets = channel_offsets(generator)
    turns = []
    for lane, channels in enumerate(lane_channels()):
        chosen = generator.permutation(channels)[:8].tolist()
        items = []
        for entry in range(2):
            for choices in LIMIT_ERRORS:
                items.append((entry, choices[(3 * entry + lane + number) % len(choices)]))
        order = generator.permutation(len(items)).tolist()
        turns.append([(chosen[index], *items[position]) for index, position in enumerate(order)])

    # Lanes take turns, so that the packets on air together are on all lanes
    packets = []
    for index in range(24):
        channel, entry, positions = turns[index % 3][index // 3]
        start = LEAD_IN + LIMIT_SPACING * index
        payload_bytes = int(generator.integers(1, 4))
        packets.append(packet(generator, offsets, channel, entry, start, payload_bytes, aa_errors=positions))
    return packets, LIMIT_LENGTH


# ADV_IND with ChSel 1 and TxAdd 1 (header byte 0 = 0x60) on the three
# advertising channels, Length 6 to 37, each channel's packets 40 us apart
ADVERTISING_HEADER = 0x60
ADVERTISING_PACKETS = 4
ADVERTISING_GAP = 40 * SYMBOL_SAMPLES


def advertising(generator):
    offsets = channel_offsets(generator)
    address, crc_initial, _ = ENTRIES[0]
    packets = []
    for order, channel in enumerate(channel for channel in range(40) if advertising_channel(channel)):
        start = LEAD_IN + 3 * order * SYMBOL_SAMPLES
        for _ in range(ADVERTISING_PACKETS):
            length = int(generator.integers(6, 38))
            payload = generator.integers(0, 256, length).tolist()
            candidate = AdvertisingPacket(channel, 0, address, crc_initial, payload, start,
                                          header=ADVERTISING_HEADER, frequency_offset=float(offsets[channel]),
                                          phase=float(generator.uniform(0, 2 * np.pi)))
            packets.append(candidate)
            start = candidate.end() + ADVERTISING_GAP
    return packets, max(item.end() for item in packets) + 1000


# ADC reset with packets open: four packets of Length 200 on four channels
# (two on lane 0), cut by the testbench, then short packets on twelve channels
# from CUT_REPLAY on, which it plays after BIST. The long packets go on
# through the replay, on channels of their own.
CUT_LENGTH = 200
CUT_REPLAY = 36000


def cut(generator):
    offsets = channel_offsets(generator)
    lanes = lane_channels()
    long_channels = [lanes[0][2], lanes[1][5], lanes[2][8], lanes[0][10]]
    packets = []
    for order, channel in enumerate(long_channels):
        start = LEAD_IN + 3 * order * SYMBOL_SAMPLES
        packets.append(packet(generator, offsets, channel, order % 2, start, CUT_LENGTH))
    others = [channel for channel in range(40) if channel not in long_channels]
    for order, channel in enumerate(generator.permutation(others)[:12].tolist()):
        start = CUT_REPLAY + LEAD_IN + order * SYMBOL_SAMPLES
        packets.append(packet(generator, offsets, channel, int(generator.integers(0, 2)), start,
                              int(generator.integers(1, 4))))
    return packets, max(item.end() for item in packets) + 1000


# Rounds of short packets on many channels at once, each packet at its own
# carrier offset, phase and start within the round. The start moves over
# 4 us, which covers every phase of the bin sets.
ROUND_JITTER = 4 * SYMBOL_SAMPLES


def rounds(generator, count, round_samples, channels_for_round, lengths, max_offset_hz,
           amplitudes=None):
    packets = []
    for number in range(count):
        begin = LEAD_IN + number * round_samples
        for channel in channels_for_round(number):
            entry = int(generator.integers(0, 2))
            payload_bytes = int(generator.integers(lengths[0], lengths[1] + 1))
            offset = max_offset_hz(generator)
            level = None if amplitudes is None else float(generator.uniform(*amplitudes))
            start = begin + int(generator.integers(0, ROUND_JITTER))
            payload = generator.integers(0, 256, payload_bytes).tolist()
            bits = generator.integers(0, 2, 3).tolist()
            address, crc_initial, _ = ENTRIES[entry]
            packets.append(Packet(channel, entry, address, crc_initial, payload, start,
                                  nesn=bits[0], sn=bits[1], md=bits[2], frequency_offset=offset,
                                  phase=float(generator.uniform(0, 2 * np.pi)), amplitude=level))
    return packets, LEAD_IN + count * round_samples + 2000


def every_channel(number):
    return range(40)


def half_of_the_channels(number):
    return range(number % 2, 40, 2)


def within_20_khz(generator):
    return float(generator.uniform(-MAX_OFFSET_HZ, MAX_OFFSET_HZ))


# The model document's level on every channel at once: 3,000 packets of
# Length 0 to 2 in 75 rounds of 120 us, so that a loss rate of 0.1% shows
NOISE_ROUNDS = 75
NOISE_ROUND = 120 * SYMBOL_SAMPLES


def noise(generator):
    return rounds(generator, NOISE_ROUNDS, NOISE_ROUND, every_channel, (0, 2), within_20_khz)


# No noise, A = 2.2 to 2.7 LSB, twenty channels at a time, Length 0 to 4, and
# both entries at MAX_ERRORS 0: 720 packets
CLEAN_ROUNDS = 36
CLEAN_ROUND = 130 * SYMBOL_SAMPLES


def clean(generator):
    return rounds(generator, CLEAN_ROUNDS, CLEAN_ROUND, half_of_the_channels, (0, 4), within_20_khz,
                  amplitudes=(2.2, 2.7))


# No noise, A = 3.0 LSB, carriers exactly 150 kHz above or below the channel
# centre, the largest offset of the Core Specification, twenty channels at a
# time: 160 packets
OFFSET_ROUNDS = 8
OFFSET_HZ = 150e3


def offset(generator):
    return rounds(generator, OFFSET_ROUNDS, CLEAN_ROUND, half_of_the_channels, (0, 4),
                  lambda generator: OFFSET_HZ * (1 if generator.integers(0, 2) else -1), amplitudes=(3.0, 3.0))


def limit_entries(written):
    return [ENTRIES[entry] + (written[entry],) for entry in range(2)]


LIMIT_ENTRIES = [limit_entries(written) for written, _ in LIMIT_TABLES.values()]

CASES = {
    "workload": (workload, 1),
    "single": (single, 2),
    "errors": (errors, 3),
    "traffic": (traffic, 4),
    "restart": (restart, 9),
}
for number, (name, (_, seed)) in enumerate(LIMIT_TABLES.items()):
    CASES[name] = ((lambda generator, number=number: limits(generator, number)), seed)
CASES.update({
    "advertising": (advertising, 16),
    "cut": (cut, 17),
    "noise": (noise, 18),
    "clean": (clean, 19),
    "offset": (offset, 20),
})

# Cases with no noise, and cases written at build time rather than committed
NOISE_FREE = {"clean", "offset"}
BUILT = ["noise", "clean"]

# Cases of which the bit-exact lane need not open every packet. A packet that
# it does not open carries no deciding bin set, and the lane's misses are
# printed.
RECEIVER_CASES = {"advertising", "noise", "clean", "offset"}


def case_entries(name):
    """Access-address table of a case, with the written limits where it has them."""
    if name in LIMIT_TABLES:
        return LIMIT_ENTRIES[list(LIMIT_TABLES).index(name)]
    if name == "clean":
        return limit_entries((0, 0))
    return ENTRIES

# Frames from the ADC reset to sample 0, where a case differs from LEAD_FRAMES
LEAD = {
    "restart": RESTART_LEAD_FRAMES,
}


def build(name):
    maker, seed = CASES[name]
    generator = np.random.default_rng(seed)
    packets, length = maker(generator)
    packets.sort(key=lambda item: (item.completing_sample(), item.channel))
    noise_power = 0.0 if name in NOISE_FREE else NOISE_POWER
    samples = band(packets, length, noise_power=noise_power, seed=seed + 100)
    real, imag = quantise(samples)
    return packets, length, pack(real, imag), samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--built", action="store_true", help="only the cases written at build time")
    parser.add_argument("--committed", action="store_true", help="only the committed cases")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    if arguments.built:
        names = [name for name in names if name in BUILT]
    if arguments.committed:
        names = [name for name in names if name not in BUILT]
    for name in names:
        packets, length, words, _ = build(name)
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        command = LIMIT_COMMAND if name in LIMIT_TABLES else COMMAND
        entries = case_entries(name)
        write_adc(os.path.join(folder, "adc.mem"), words, command)
        lead = LEAD.get(name, LEAD_FRAMES)
        if name in RECEIVER_CASES:
            deciding, missed, stray = deciding_samples(words, packets, entries, lead, strict=False)
            print(f"{name}: the bit-exact lane opens {len(packets) - missed} of {len(packets)} packets, "
                  f"and {stray} times where no packet completes")
        else:
            deciding = deciding_samples(words, packets, entries, lead)
        write_expect(os.path.join(folder, "expect.mem"), expect_words(length, entries, packets, deciding, lead),
                     command)
        print(f"{name}: {length} samples, {len(packets)} packets")


if __name__ == "__main__":
    main()
