#!/usr/bin/env python3
"""Level draws in the chip testbench's round format and a bit trace of one packet, outside the build and CI."""

import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit", "lane"))

import acquisition  # noqa: E402
import channelizer  # noqa: E402
import lane  # noqa: E402
import make_cases  # noqa: E402
import receiver  # noqa: E402
from adc import band, pack, quantise  # noqa: E402
from ble import ACCESS_BITS, PREAMBLE_BITS, SYMBOL_SAMPLES, channel_index  # noqa: E402

HOP = channelizer.HOP

# The model document's level on twelve channels a round: 48 rounds of 130 us,
# Length 0 to 2, two random valid addresses at MAX_ERRORS 2, 576 packets a draw
ROUNDS = 48
ROUND_SAMPLES = 130 * SYMBOL_SAMPLES
LEVEL = 2.2
NOISE = 2.0
LIMIT = 2
TABLE_SEEDS = 1000
NOISE_SEEDS = 100

# Lane units of phase, 1/1024 turn, and of frequency, a unit a bin sample
UNITS = 1024 / (2 * np.pi)
HZ_PER_UNIT = 4e6 / 1024

# A bit's microsecond ends at bin (first sample of the bit + 168) / 24, from
# the reference receiver's bin time and the prototype's group delay
WINDOW_END = 168


def twelve_channels(number):
    return sorted(np.random.default_rng(number).permutation(40)[:12].tolist())


def plan(draw):
    generator = np.random.default_rng(TABLE_SEEDS + draw)
    entries = acquisition.table(generator, LIMIT)
    make_cases.ENTRIES = [entry[:3] for entry in entries]
    packets, length = make_cases.rounds(generator, ROUNDS, ROUND_SAMPLES, twelve_channels, (0, 2),
                                        make_cases.within_20_khz, amplitudes=(LEVEL, LEVEL))
    packets.sort(key=lambda item: (item.completing_sample(), item.channel))
    return entries, packets, length


def words_of(packets, length, draw, noise):
    return pack(*quantise(band(packets, length, noise_power=noise, seed=draw + NOISE_SEEDS)))


def lane_packets(arguments):
    """Every packet of a slot that the lane opens: OPEN frame, entry, address errors, offset, body totals, CRC."""
    stream, channel, entries = arguments
    slot = lane.Slot(channel, entries)
    found = []
    for frame, value in enumerate(stream):
        i_value, q_value = int(value.real), int(value.imag)
        state, offset, history = slot.state, slot.offset, slot.history
        angle, symbol_sum, phase = slot.angle, slot.symbol_sum, slot.phase
        entry = slot.visit(i_value, q_value)
        total = lane.wrap(symbol_sum + lane.wrap(lane.angle(i_value, q_value) - angle - (offset >> 4), 10), 11)
        if entry is not None:
            decided = (int(total >= 0) << 31) | (history >> 1)
            errors = bin(decided ^ entries[entry][0]).count("1")
            found.append(dict(frame=frame, entry=entry, errors=errors, offset=slot.offset, totals=[], crc=None))
        elif phase == 2 and state in (lane.PDU, lane.CRC) and found:
            found[-1]["totals"].append(total)
        if state != lane.SEARCH and slot.state == lane.SEARCH and found:
            found[-1]["crc"] = slot.crc == 0
    return channel, found


def reference_errors(stream, item, crc_initial):
    """Wrong body bits of the reference receiver on the given bins and its smallest margin, or None."""
    metric = receiver.bit_metric(stream)
    found = [found for found in receiver.search(metric, item.access_address, LIMIT)
             if abs(found.completing_sample - item.completing_sample()) < SYMBOL_SAMPLES]
    if len(found) != 1:
        return None, None
    detection = found[0]
    air = item.air_bits()
    body = np.array(air[PREAMBLE_BITS + ACCESS_BITS:])
    preamble = [detection.end - 4 * (ACCESS_BITS + index) for index in range(PREAMBLE_BITS)]
    index = detection.end + 4 * (1 + np.arange(len(body)))
    if index[-1] >= len(metric):
        return None, None
    values = (metric[index] - np.mean(metric[preamble])) * UNITS * (2 * body - 1)
    return int(np.sum(values < 0)), float(values.min())


def run_draws(draws, work, pool, jobs, table, write):
    totals = {kind: 0 for kind in acquisition.OUTCOMES}
    rows = []
    for draw in draws:
        entries, packets, length = plan(draw)
        bins = acquisition.bins_of(words_of(packets, length, draw, NOISE), work, pool, jobs)
        channels = sorted(set(item.channel for item in packets))
        streams = {channel: bins[:, receiver.channel_bin(channel)] for channel in channels}
        results = pool.map(acquisition.receive, [(streams[channel], channel, entries) for channel in channels])
        outcome, offsets, unexplained = acquisition.judge(packets, results)
        if write:
            acquisition.write_case(os.path.join(write, f"level_{draw}"), entries, packets, length,
                                   words_of(packets, length, draw, NOISE), offsets)
        counts = {kind: outcome.count(kind) for kind in acquisition.OUTCOMES}
        for kind in counts:
            totals[kind] += counts[kind]
        print(f"DRAW {draw}: packets {len(packets)} {counts} unexplained {len(unexplained)}", flush=True)
        for index, (item, kind) in enumerate(zip(packets, outcome)):
            if kind != "received":
                print(f"MISS draw {draw} packet {index} {kind}: channel {item.channel} address "
                      f"{item.access_address:08x} completing {item.completing_sample()} length "
                      f"{len(item.payload)} offset {item.frequency_offset / 1e3:.1f} kHz", flush=True)
        if table is None:
            continue
        opened = dict(pool.map(lane_packets, [(streams[channel], channel, entries) for channel in channels]))
        for index, item in enumerate(packets):
            mine = [found for found in opened[item.channel]
                    if item.start <= found["frame"] * HOP + HOP - 1 <= item.end() + lane.OPEN_DISTANCE]
            wrong, margin = reference_errors(streams[item.channel], item, entries[item.entry][1])
            row = [draw, index, item.channel, outcome[index], wrong, margin]
            if mine:
                found = mine[0]
                body = np.array(item.air_bits()[PREAMBLE_BITS + ACCESS_BITS:][:len(found["totals"])])
                values = np.array(found["totals"]) * (2 * body - 1)
                late = found["frame"] - (item.start + SYMBOL_SAMPLES * (PREAMBLE_BITS + ACCESS_BITS - 1) + WINDOW_END) / HOP
                row += [found["errors"], found["offset"] / 16 * HZ_PER_UNIT - item.frequency_offset, late,
                        int(np.sum(values < 0)), int(values.min()) if len(values) else None, found["crc"]]
            rows.append(row)
    print(f"TOTAL {totals}")
    if table is not None:
        with open(table, "w") as handle:
            handle.write("draw,packet,channel,outcome,reference_wrong,reference_margin,address_errors,"
                         "offset_error_hz,late_samples,lane_wrong,lane_margin,crc_good\n")
            for row in rows:
                handle.write(",".join("" if value is None else f"{value:.1f}" if isinstance(value, float)
                                      else str(value) for value in row) + "\n")


def unwrapped_phase(stream):
    step = np.zeros(len(stream))
    step[1:] = np.angle(stream[1:] * np.conj(stream[:-1]))
    return np.cumsum(step)


def span(phase, first, last):
    """Phase change from bin first to bin last, fractional bins interpolated."""
    return np.interp(last, np.arange(len(phase)), phase) - np.interp(first, np.arange(len(phase)), phase)


def lane_trace(stream, channel, entries, item, last_frame):
    """Every visit of the slot from the packet's ramp to its close."""
    slot = lane.Slot(channel, entries)
    visits = []
    symbol_first = 0
    opened = None
    first_frame = (item.start - 2 * SYMBOL_SAMPLES) // HOP
    for frame in range(last_frame):
        value = stream[frame]
        i_value, q_value = int(value.real), int(value.imag)
        phase, state, offset, previous_angle = slot.phase, slot.state, slot.offset, slot.angle
        symbol_sum = slot.symbol_sum
        entry = slot.visit(i_value, q_value)
        if phase == 3:
            symbol_first = frame
        if frame < first_frame:
            continue
        angle = lane.angle(i_value, q_value)
        frequency = lane.wrap(angle - previous_angle - (offset >> 4), 10)
        total = lane.wrap(symbol_sum + frequency, 11)
        move = "later" if phase == 0 and slot.phase == 0 else "earlier" if phase == 0 and slot.phase == 2 else ""
        search_bits = slot.crc >> 11 if slot.state == lane.SEARCH else 0
        visits.append(dict(frame=frame, first=symbol_first, phase=phase, state=state, angle=angle,
                           frequency=frequency, total=total, offset=offset, after=slot.offset,
                           lock=(search_bits >> 3) & 0x3F, energy=list(slot.energy), move=move,
                           bin=(i_value, q_value), open=entry is not None))
        if entry is not None:
            opened = (frame, entry)
        if opened and state != lane.SEARCH and slot.state == lane.SEARCH:
            return visits, opened, slot.crc == 0
    return visits, opened, None


def reference_values(stream, item, crc_initial):
    """The reference receiver's detection on the given bins, and its value at each bit from the preamble on."""
    metric = receiver.bit_metric(stream)
    found = [found for found in receiver.search(metric, item.access_address, LIMIT)
             if abs(found.completing_sample - item.completing_sample()) < SYMBOL_SAMPLES]
    if len(found) != 1:
        return None, {}
    detection = found[0]
    receiver.decode(stream, metric, detection, item.channel, crc_initial)
    preamble = [detection.end - 4 * (ACCESS_BITS + index) for index in range(PREAMBLE_BITS)]
    offset = float(np.mean(metric[preamble]))
    values = {}
    for bit in range(len(item.air_bits())):
        position = detection.end + 4 * (bit - PREAMBLE_BITS - ACCESS_BITS + 1)
        if 0 <= position < len(metric):
            values[bit] = (position, float(metric[position] - offset))
    return detection, values


def trace(draw, number, work, pool, jobs, visits_around):
    entries, packets, length = plan(draw)
    item = packets[number]
    channel = item.channel
    noisy = acquisition.bins_of(words_of(packets, length, draw, NOISE), work, pool, jobs)
    clean = acquisition.bins_of(words_of(packets, length, draw, 0.0), work, pool, jobs)
    column = receiver.channel_bin(channel)
    stream = noisy[:, column]
    quiet = clean[:, column]
    air = item.air_bits()
    last_frame = (item.end() + 8 * SYMBOL_SAMPLES) // HOP

    print(f"draw {draw} packet {number}: channel {channel} (index {channel_index(channel)}) entry {item.entry} "
          f"address {item.access_address:08x} start {item.start} completing {item.completing_sample()} "
          f"end {item.end()} header {item.pdu()[:2].hex()} payload {item.payload.hex() or '-'} "
          f"offset {item.frequency_offset:.0f} Hz ({item.frequency_offset / HZ_PER_UNIT * 16:.0f} in 1/16 unit "
          f"a sample) amplitude {item.amplitude}")
    neighbours = [(other.channel, other.start, other.end()) for other in packets
                  if abs(other.channel - channel) == 1 and other.start < item.end() and other.end() > item.start]
    print(f"neighbouring channels on air with it: {neighbours}")

    visits, opened, crc_good = lane_trace(stream, channel, entries, item, last_frame)
    print(f"lane: OPEN {opened}, CRC good {crc_good}")
    for visit in visits:
        if visit["move"]:
            print(f"lane timing move at frame {visit['frame']}: {visit['move']}, state {visit['state']}")
    quiet_visits, quiet_opened, quiet_crc = lane_trace(quiet, channel, entries, item, last_frame)
    print(f"lane on the bins without the noise: OPEN {quiet_opened}, CRC good {quiet_crc}, offset at the OPEN "
          f"{[visit['after'] for visit in quiet_visits if visit['open']]}")

    detection, reference = reference_values(stream, item, entries[item.entry][1])
    if detection is not None:
        print(f"reference receiver, same bins: completing {detection.completing_sample:.1f} errors "
              f"{detection.errors} offset {detection.offset_hz:.0f} Hz CRC good {detection.crc_good} "
              f"eye {detection.eye:.3f}")
    quiet_detection, _ = reference_values(quiet, item, entries[item.entry][1])
    if quiet_detection is not None:
        print(f"reference receiver, bins without the noise: completing "
              f"{quiet_detection.completing_sample:.1f} CRC good {quiet_detection.crc_good} "
              f"eye {quiet_detection.eye:.3f}")

    phase = unwrapped_phase(stream)
    quiet_phase = unwrapped_phase(quiet)
    true_offset = 2 * np.pi * item.frequency_offset / 1e6
    print()
    print("Decisions in 1/1024 turn a symbol (256 for a run of equal bits). lane: the lane's total over its span "
          "of bins; exact: the same span on the same bins in floating point less the lane's offset; true: the same "
          "span less the true offset; quiet: the "
          "lane's span and offset on the bins without the noise; ideal: the bit's own microsecond at the "
          "transmitter's timing less the true offset; clean: ideal without the noise; reference: the reference "
          "receiver at its own alignment (frame) less its preamble estimate. Offset in 1/16 unit a sample, "
          "after the visit.")
    print(" bit  sent  state  lock  frame  span   lane  offset  exact   true  quiet  ideal  clean  reference  frame  "
          "wrong")
    wrong = []
    arithmetic = 0.0
    for visit in visits:
        if visit["phase"] != 2 or visit["state"] == lane.TONE:
            continue
        bit = int(round((HOP * visit["frame"] - item.start - WINDOW_END) / SYMBOL_SAMPLES))
        if not 0 <= bit < len(air):
            continue
        sent = air[bit]
        sign = 1 if sent else -1
        first, last = visit["first"] - 1, visit["frame"]
        samples = last - first
        exact = span(phase, first, last) * UNITS - samples * (visit["offset"] >> 4)
        true_value = (span(phase, first, last) - samples / 4 * true_offset) * UNITS
        quiet_value = span(quiet_phase, first, last) * UNITS - samples * (visit["offset"] >> 4)
        window = (item.start + SYMBOL_SAMPLES * bit + WINDOW_END) / HOP
        ideal = (span(phase, window - 4, window) - true_offset) * UNITS
        clean_value = (span(quiet_phase, window - 4, window) - true_offset) * UNITS
        position, reference_value = reference.get(bit, (-1, float("nan")))
        reference_value *= UNITS
        marks = "".join(tag for tag, value in (("L", visit["total"]), ("T", true_value), ("Q", quiet_value),
                                                ("I", ideal), ("C", clean_value), ("R", reference_value))
                        if value * sign < 0)
        arithmetic = max(arithmetic, abs(visit["total"] - exact))
        if "L" in marks and visit["state"] != lane.SEARCH:
            wrong.append(visit["frame"])
        print(f"{bit:4d}  {sent:4d}  {visit['state']:5d}  {visit['lock']:4d}  {last:5d}  {samples:4d}  "
              f"{visit['total']:5d}  {visit['after']:6d}  {exact:5.0f}  {true_value:5.0f}  {quiet_value:5.0f}  {ideal:5.0f}  "
              f"{clean_value:5.0f}  {reference_value:9.0f}  {position:5d}  {marks}{' OPEN' if visit['open'] else ''}")
    print(f"lane decisions with a wrong bit after the OPEN: frames {wrong}")
    print(f"largest difference of the lane's total from the exact one: {arithmetic:.1f}")

    if wrong:
        print()
        print("Lane visits around the first wrong bit")
        print("frame  phase  state  bin            angle  freq  total  offset  energies          move")
        for visit in visits:
            if abs(visit["frame"] - wrong[0]) <= visits_around:
                print(f"{visit['frame']:5d}  {visit['phase']:5d}  {visit['state']:5d}  {str(visit['bin']):13s}  "
                      f"{visit['angle']:5d}  {visit['frequency']:4d}  {visit['total']:5d}  {visit['offset']:6d}  "
                      f"{str(visit['energy']):16s}  {visit['move']}")


def noise_figures(draw, work, pool, jobs):
    """Bin level, discriminator noise and the error rate that they give an ideal discriminator."""
    from math import erfc, sqrt

    entries, packets, length = plan(draw)
    noisy = acquisition.bins_of(words_of(packets, length, draw, NOISE), work, pool, jobs)
    clean = acquisition.bins_of(words_of(packets, length, draw, 0.0), work, pool, jobs)
    levels = []
    errors = []
    clean_values = []
    noise_values = []
    for item in packets:
        column = receiver.channel_bin(item.channel)
        bits = len(item.air_bits())
        first = (item.start + WINDOW_END) // HOP
        last = (item.start + SYMBOL_SAMPLES * bits) // HOP
        levels.append(np.abs(clean[first:last, column]))
        errors.append(noisy[first:last, column] - clean[first:last, column])
        phase = unwrapped_phase(noisy[:, column])
        quiet_phase = unwrapped_phase(clean[:, column])
        air = np.array(item.air_bits())
        window = (item.start + SYMBOL_SAMPLES * np.arange(PREAMBLE_BITS + ACCESS_BITS, bits) + WINDOW_END) / HOP
        true_offset = 2 * np.pi * item.frequency_offset / 1e6
        sign = 2 * air[PREAMBLE_BITS + ACCESS_BITS:] - 1
        value = (span(phase, window - 4, window) - true_offset) * UNITS * sign
        quiet_value = (span(quiet_phase, window - 4, window) - true_offset) * UNITS * sign
        clean_values.append(quiet_value)
        noise_values.append(value - quiet_value)
    levels = np.concatenate(levels)
    errors = np.concatenate(errors)
    clean_values = np.concatenate(clean_values)
    noise_values = np.concatenate(noise_values)
    sigma = float(np.std(noise_values))
    expected = sum(0.5 * erfc(value / sigma / sqrt(2)) for value in clean_values)
    print(f"draw {draw}: {len(packets)} packets, {len(clean_values)} bits after the address")
    print(f"bin amplitude during the packets: mean {levels.mean():.1f}, RMS {np.sqrt(np.mean(levels ** 2)):.1f}")
    print(f"noise in a bin: RMS {np.sqrt(np.mean(np.abs(errors) ** 2)):.2f} (I and Q together)")
    print(f"ideal decision without the noise: smallest {clean_values.min():.0f}, 0.1% point "
          f"{np.percentile(clean_values, 0.1):.0f}, median {np.median(clean_values):.0f}")
    print(f"noise on the ideal decision: RMS {sigma:.1f}, largest toward a wrong sign {-noise_values.min():.1f}")
    print(f"smallest ideal decision with the noise: {(clean_values + noise_values).min():.0f}")
    print(f"ideal decisions with a wrong sign: {int(np.sum(clean_values + noise_values < 0))}")
    print(f"expected wrong bits in these bits with Gaussian noise of that RMS: {expected:.3g}, "
          f"bit error rate {expected / len(clean_values):.3g}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draws", help="draws to run, a list such as 1,2,17")
    parser.add_argument("--trace", nargs=2, type=int, metavar=("DRAW", "PACKET"), help="trace one packet")
    parser.add_argument("--noise", type=int, metavar="DRAW", help="noise figures of one draw")
    parser.add_argument("--around", type=int, default=12, help="visits shown either side of the wrong bit")
    parser.add_argument("--write", help="folder for the draws as bench cases of the lane's chain mode, level_DRAW each")
    parser.add_argument("--table", help="CSV of every packet of the draws: the lane's and reference's margins")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "level_trace"))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    with Pool(args.jobs) as pool:
        if args.draws:
            run_draws([int(value) for value in args.draws.split(",")], args.work, pool, args.jobs, args.table, args.write)
        if args.noise is not None:
            noise_figures(args.noise, args.work, pool, args.jobs)
        if args.trace:
            trace(args.trace[0], args.trace[1], args.work, pool, args.jobs, args.around)


if __name__ == "__main__":
    main()
