# Wideband ADC model: 40 channels around 2440 MHz at 96 Msps, 6-bit
import numpy as np

from ble import SAMPLE_RATE, modulate

CENTRE_MHZ = 2440.0
FULL_SCALE = 32

# Levels in LSB, derived in the specification's section on the reference model
CHANNEL_AMPLITUDE = 2.2
NOISE_POWER = 2.0


def channel_offset(channel):
    """Baseband frequency of RF channel k in Hz."""
    return (2402.0 + 2.0 * channel - CENTRE_MHZ) * 1e6


def band(packets, length, noise_power=NOISE_POWER, amplitude=CHANNEL_AMPLITUDE, seed=0):
    """Complex band before quantisation: every packet at its carrier, plus white noise.

    A packet's own amplitude, where it has one, replaces the common one.
    """
    generator = np.random.default_rng(seed)
    samples = np.zeros(length, dtype=complex)
    for packet in packets:
        wave, first = modulate(packet)
        index = np.arange(first, first + len(wave))
        keep = (index >= 0) & (index < length)
        frequency = channel_offset(packet.channel) + packet.frequency_offset
        carrier = np.exp(1j * (2 * np.pi * frequency * index[keep] / SAMPLE_RATE + packet.phase))
        level = amplitude if packet.amplitude is None else packet.amplitude
        samples[index[keep]] += level * wave[keep] * carrier
    deviation = np.sqrt(noise_power / 2)
    samples += deviation * (generator.standard_normal(length) + 1j * generator.standard_normal(length))
    return samples


def quantise(samples):
    """6-bit two's complement I and Q, rounded and clipped."""
    real = np.clip(np.round(samples.real), -FULL_SCALE, FULL_SCALE - 1).astype(int)
    imag = np.clip(np.round(samples.imag), -FULL_SCALE, FULL_SCALE - 1).astype(int)
    return real, imag


def pack(real, imag):
    """ADC words {Q[5:0], I[5:0]}."""
    return ((imag & 0x3F) << 6) | (real & 0x3F)


def unpack(words):
    words = np.asarray(words, dtype=int)
    real = words & 0x3F
    imag = (words >> 6) & 0x3F
    real = np.where(real >= 32, real - 64, real)
    imag = np.where(imag >= 32, imag - 64, imag)
    return real, imag
