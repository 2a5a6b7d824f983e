# Bluetooth LE 1M link layer and GFSK transmitter
import numpy as np

SAMPLE_RATE = 96e6
SYMBOL_SAMPLES = 96
SYMBOL_RATE = 1e6
MODULATION_INDEX = 0.5
BT = 0.5

# Bits up to the end of the access address
PREAMBLE_BITS = 8
ACCESS_BITS = 32

# Ramps outside the packet's own bits, in bits
RAMP_BITS = 2

# What the transmitter sends under the rising ramp
RAMP_CONTENTS = ("alternation", "first", "carrier")


def lsb_bits(value, count):
    return [(value >> position) & 1 for position in range(count)]


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits.extend(lsb_bits(byte, 8))
    return bits


def bits_to_bytes(bits):
    data = []
    for start in range(0, len(bits) - 7, 8):
        data.append(sum(bit << position for position, bit in enumerate(bits[start:start + 8])))
    return bytes(data)


def crc24(bits, initial):
    """CRC-24 of a bit sequence in air order, returned as 24 bits in air order.

    Register position 0 holds the LSB of the initial value, and the CRC is
    sent from position 23 down to position 0.
    """
    register = [(initial >> position) & 1 for position in range(24)]
    for bit in bits:
        feedback = register[23] ^ bit
        register = [feedback] + register[:23]
        for tap in (1, 3, 4, 6, 9, 10):
            register[tap] ^= feedback
    return [register[23 - index] for index in range(24)]


def channel_index(channel):
    """Channel index of RF channel k (2402 + 2k MHz), Core Specification Vol 6, Part B, 1.4.1."""
    if channel == 0:
        return 37
    if channel == 12:
        return 38
    if channel == 39:
        return 39
    return channel - 1 if channel < 12 else channel - 2


def whitening(channel, count):
    # Position 0 starts at 1, positions 1 to 6 hold the channel index MSB first
    register = [1] + [(channel >> (5 - position)) & 1 for position in range(6)]
    sequence = []
    for _ in range(count):
        out = register[6]
        sequence.append(out)
        register = [out] + register[:6]
        register[4] ^= out
    return sequence


def data_header(llid, nesn, sn, md, cp, length):
    first = llid | (nesn << 2) | (sn << 3) | (md << 4) | (cp << 5)
    return bytes([first, length])


def cte_pairs(cte_time):
    """IQ pairs in a tone extension of cte_time x 8 us."""
    if cte_time == 0:
        return 0
    return 8 + (cte_time * 8 - 12) // 2


def cte_pair_times(cte_time):
    """Pair times in us from the start of the extension (middle of each 1 us)."""
    times = []
    for index in range(cte_pairs(cte_time)):
        if index < 8:
            times.append(4.5 + index)
        else:
            times.append(13.5 + 2 * (index - 8))
    return np.array(times)


class Packet:
    """One data-channel packet and where it sits in the ADC stream."""

    def __init__(self, channel, entry, access_address, crc_initial, payload, start,
                 cte_time=0, cte_type=0, aa_errors=(), crc_error=False,
                 nesn=0, sn=0, md=0, llid=2, frequency_offset=0.0, phase=0.0, amplitude=None,
                 modulation_index=MODULATION_INDEX, ramp="alternation"):
        if ramp not in RAMP_CONTENTS:
            raise ValueError(f"ramp {ramp!r} is none of {RAMP_CONTENTS}")
        self.channel = channel
        self.entry = entry
        self.access_address = access_address
        self.crc_initial = crc_initial
        self.payload = bytes(payload)
        self.start = start
        self.cte_time = cte_time
        self.cte_type = cte_type
        self.aa_errors = tuple(aa_errors)
        self.crc_error = crc_error
        self.nesn = nesn
        self.sn = sn
        self.md = md
        self.llid = llid
        self.frequency_offset = frequency_offset
        self.phase = phase
        self.amplitude = amplitude
        self.modulation_index = modulation_index
        self.ramp = ramp

    def pdu(self):
        cp = 1 if self.cte_time else 0
        data = data_header(self.llid, self.nesn, self.sn, self.md, cp, len(self.payload))
        if cp:
            data += bytes([self.cte_time | (self.cte_type << 6)])
        return data + self.payload

    def sent_access_address(self):
        value = self.access_address
        for position in self.aa_errors:
            value ^= 1 << position
        return value

    def air_bits(self):
        first = self.access_address & 1
        preamble = [first ^ (index & 1) for index in range(PREAMBLE_BITS)]
        access = lsb_bits(self.sent_access_address(), ACCESS_BITS)
        body = bytes_to_bits(self.pdu())
        check = crc24(body, self.crc_initial)
        if self.crc_error:
            check[5] ^= 1
        coded = body + check
        white = whitening(channel_index(self.channel), len(coded))
        coded = [bit ^ mask for bit, mask in zip(coded, white)]
        tone = [1] * (self.cte_time * 8)
        return preamble + access + coded + tone

    def deviation(self):
        """Frequency deviation in Hz. The Core Specification allows an index of 0.45 to 0.55."""
        return self.modulation_index * SYMBOL_RATE / 2

    def completing_sample(self):
        return self.start + (PREAMBLE_BITS + ACCESS_BITS) * SYMBOL_SAMPLES - 1

    def cte_start(self):
        """First sample of the tone extension."""
        bits = PREAMBLE_BITS + ACCESS_BITS + 8 * len(self.pdu()) + 24
        return self.start + bits * SYMBOL_SAMPLES

    def end(self):
        return self.start + len(self.air_bits()) * SYMBOL_SAMPLES

    def iq_pairs(self):
        return cte_pairs(self.cte_time)

    def phase_steps(self):
        """Expected phase step of each IQ pair from the one before, in 1/256 turn."""
        times = cte_pair_times(self.cte_time) * 1e-6
        frequency = self.deviation() + self.frequency_offset
        steps = [0] if len(times) else []
        for index in range(1, len(times)):
            turns = frequency * (times[index] - times[index - 1])
            step = int(np.round(256 * turns)) % 256
            steps.append(step - 256 if step >= 128 else step)
        return steps


class AdvertisingPacket(Packet):
    """Advertising physical channel PDU, whose header has no CP bit.

    Header byte 0 holds PDU Type in bits 3:0, ChSel in bit 5, TxAdd in bit 6
    and RxAdd in bit 7 (Core Specification, Vol 6, Part B, section 2.3).
    """

    def __init__(self, channel, entry, access_address, crc_initial, payload, start, header=0x60, **options):
        super().__init__(channel, entry, access_address, crc_initial, payload, start, **options)
        self.header = header

    def pdu(self):
        return bytes([self.header, len(self.payload)]) + self.payload


def gaussian_kernel():
    sigma = np.sqrt(np.log(2)) / (2 * np.pi * BT) * SYMBOL_SAMPLES
    span = 2 * SYMBOL_SAMPLES
    time = np.arange(-span, span + 1)
    kernel = np.exp(-0.5 * (time / sigma) ** 2)
    return kernel / kernel.sum()


def modulate(packet):
    """Complex baseband of one packet with its ramps, and its first sample.

    The phase is continuous over the packet, and the envelope rises and falls
    with a raised cosine over RAMP_BITS outside the packet's bits. Under the
    rising ramp the transmitter sends the preamble's alternation continued
    backward, the first preamble bit held, or the bare carrier, as the
    packet's ramp says. The carrier offset and phase are applied by the ADC
    model.
    """
    bits = packet.air_bits()
    if packet.ramp == "alternation":
        rise_bits = [bits[0] ^ ((RAMP_BITS - index) & 1) for index in range(RAMP_BITS)]
    else:
        rise_bits = [bits[0]] * RAMP_BITS
    tail = [bits[-1]] * RAMP_BITS
    symbols = np.array(rise_bits + bits + tail, dtype=float) * 2 - 1

    # Zero deviation ahead of the first bit, which the Gaussian filter then
    # smooths into that bit
    if packet.ramp == "carrier":
        symbols[:RAMP_BITS] = 0.0

    levels = np.repeat(symbols, SYMBOL_SAMPLES)
    kernel = gaussian_kernel()
    padded = np.concatenate([np.full(len(kernel) // 2, symbols[0]), levels,
                             np.full(len(kernel) // 2, symbols[-1])])
    frequency = np.convolve(padded, kernel, mode="valid") * packet.deviation()
    phase = 2 * np.pi * np.cumsum(frequency) / SAMPLE_RATE
    ramp_samples = RAMP_BITS * SYMBOL_SAMPLES
    envelope = np.ones(len(levels))
    rise = 0.5 - 0.5 * np.cos(np.pi * (np.arange(ramp_samples) + 0.5) / ramp_samples)
    envelope[:ramp_samples] = rise
    envelope[-ramp_samples:] = rise[::-1]
    first = packet.start - ramp_samples
    return envelope * np.exp(1j * phase), first
