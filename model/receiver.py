# Floating-point reference receiver: filter bank, discriminator, packet decode
import numpy as np

from ble import (ACCESS_BITS, channel_index, PREAMBLE_BITS, SYMBOL_SAMPLES, bits_to_bytes, cte_pair_times,
                 cte_pairs, crc24, lsb_bits, whitening)

BINS = 48
HOP = 24
TAPS = 192
BIN_SAMPLES_PER_BIT = 4

# Input sample at the centre of the prototype, counted back from a frame's last sample
GROUP_DELAY = (TAPS - 1) / 2


def channel_bin(channel):
    return (channel - 19) % BINS


def float_bank(samples, taps):
    """Bin sets of a complex stream, one row per hop of 24 samples.

    Row m ends with input sample 24 m + 23. Each bin is mixed down with the
    phase of the absolute sample index, so the odd hops need no correction.
    """
    frames = len(samples) // HOP
    padded = np.concatenate([np.zeros(TAPS - 1, dtype=complex), samples[:frames * HOP]])
    last = np.arange(frames) * HOP + HOP - 1 + TAPS - 1
    window = padded[last[:, None] - np.arange(TAPS)[None, :]]
    bins = np.arange(BINS)
    rotate = np.exp(2j * np.pi * np.outer(np.arange(TAPS), bins) / BINS) * taps[:, None]
    output = (window @ rotate)
    frame_phase = np.exp(-2j * np.pi * np.outer(np.arange(frames) * HOP + HOP - 1, bins) / BINS)
    return output * frame_phase


def bin_time(index):
    """ADC time of the prototype's centre for bin sample index (row)."""
    return index * HOP + HOP - 1 - GROUP_DELAY


def bit_metric(stream):
    """Phase change over the last microsecond at each bin sample, in radians."""
    step = np.zeros(len(stream))
    step[1:] = np.angle(stream[1:] * np.conj(stream[:-1]))
    total = np.cumsum(step)
    metric = np.zeros(len(stream))
    metric[BIN_SAMPLES_PER_BIT:] = total[BIN_SAMPLES_PER_BIT:] - total[:-BIN_SAMPLES_PER_BIT]
    return metric


def metric_time(index):
    """ADC time at the middle of the microsecond that bit_metric(index) spans."""
    return bin_time(index) - HOP * BIN_SAMPLES_PER_BIT / 2


def completing_sample(index):
    """Last ADC sample of the bit whose metric peaks at bin sample index."""
    return metric_time(index) + SYMBOL_SAMPLES / 2 - 0.5


# Carrier offset over which the search removes it, in radians per bit (40 kHz)
CARRIER_LIMIT = 2 * np.pi * 40e3 * 1e-6


class Detection:
    pass


def search(metric, access_address, limit):
    """Every alignment whose 32 sliced bits are within limit errors of the address.

    Where the mean of the eight preamble bits before an alignment shows a
    carrier offset over 40 kHz, the bits are sliced with that offset removed,
    so that offsets up to the Core Specification's 150 kHz are found. Below
    it the offset is left in, because the estimate of eight bits is then
    about as large as the offset and can move a bit of the address across.
    """
    span = BIN_SAMPLES_PER_BIT * (ACCESS_BITS - 1)
    first = span + BIN_SAMPLES_PER_BIT * PREAMBLE_BITS
    if len(metric) <= first:
        return []
    ends = np.arange(first, len(metric))
    offsets = BIN_SAMPLES_PER_BIT * (ACCESS_BITS - 1 - np.arange(ACCESS_BITS))
    preamble = BIN_SAMPLES_PER_BIT * (ACCESS_BITS + np.arange(PREAMBLE_BITS))
    carrier = metric[ends[:, None] - preamble[None, :]].mean(axis=1)
    carrier = np.where(np.abs(carrier) > CARRIER_LIMIT, carrier, 0.0)
    soft = metric[ends[:, None] - offsets[None, :]] - carrier[:, None]
    expected = np.array(lsb_bits(access_address, ACCESS_BITS))
    errors = ((soft > 0).astype(int) != expected[None, :]).sum(axis=1)
    score = (soft * (2 * expected - 1)[None, :]).sum(axis=1)
    hits = np.nonzero(errors <= limit)[0]
    found = []
    group = []
    for hit in hits:
        if group and hit - group[-1] > BIN_SAMPLES_PER_BIT:
            found.append(group)
            group = []
        group.append(hit)
    if group:
        found.append(group)
    detections = []
    for group in found:
        best = max(group, key=lambda hit: (-errors[hit], score[hit]))
        detection = Detection()
        detection.end = int(ends[best])
        detection.errors = int(errors[best])
        detection.fraction = 0.0
        if 0 < best < len(score) - 1:
            curve = score[best - 1] - 2 * score[best] + score[best + 1]
            if curve < 0:
                detection.fraction = float(0.5 * (score[best - 1] - score[best + 1]) / curve)
        detection.completing_sample = completing_sample(detection.end + detection.fraction)
        detections.append(detection)
    return detections


def decode(stream, metric, detection, channel, crc_initial):
    """Decode the PDU after a detected access address, with offset removal."""
    end = detection.end
    preamble = [end - BIN_SAMPLES_PER_BIT * (ACCESS_BITS + index) for index in range(PREAMBLE_BITS)]
    offset = float(np.mean(metric[preamble]))
    detection.offset_hz = offset / (2 * np.pi) * 1e6

    def bits_at(first_bit, count):
        index = end + BIN_SAMPLES_PER_BIT * (first_bit + 1 + np.arange(count))
        if index[-1] >= len(metric):
            return None, None
        values = metric[index] - offset
        return (values > 0).astype(int), values

    white = whitening(channel_index(channel), 8 * (2 + 1 + 255 + 3))
    header, _ = bits_at(0, 16)
    if header is None:
        return None
    header = [bit ^ mask for bit, mask in zip(header, white)]
    length = bits_to_bytes(header)[1]
    # Only the data channel PDU header has a CP bit (channel indices 0 to 36)
    cp = header[5] == 1 and channel_index(channel) < 37
    count = 2 + (1 if cp else 0) + length
    body, body_values = bits_at(0, 8 * count + 24)
    if body is None:
        return None
    plain = [bit ^ mask for bit, mask in zip(body, white)]
    pdu = bits_to_bytes(plain[:8 * count])
    detection.pdu = pdu
    detection.crc_good = crc24(plain[:8 * count], crc_initial) == plain[8 * count:]
    detection.eye = float(np.min(np.abs(body_values)) / (np.pi / 2))
    detection.cte_time = (pdu[2] & 0x1F) if cp else 0

    # Tone extension pairs, one per microsecond at the slot times
    detection.phase_steps = []
    if detection.cte_time:
        start = detection.completing_sample + 0.5 + SYMBOL_SAMPLES * (8 * count + 24)
        times = start + cte_pair_times(detection.cte_time) * SYMBOL_SAMPLES
        index = np.round((times - bin_time(0)) / HOP).astype(int)
        if index[-1] >= len(stream):
            return None
        pairs = stream[index]
        steps = np.angle(pairs[1:] * np.conj(pairs[:-1])) / (2 * np.pi) * 256
        detection.phase_steps = [0.0] + list(steps)
        assert len(detection.phase_steps) == cte_pairs(detection.cte_time)
    return detection
