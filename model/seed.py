"""The matched-filter seed of the lane's coefficients, and the timing-offset range it allows.

The seed is the spectrum of the root-raised-cosine matched filter, truncated to 21 taps
(+-10 samples, +-5 symbols), delayed by 32 samples so that its response sits in the middle of
the 65 taps that the 64-sample overlap allows, and scaled so that the inverse transform's
valid output carries symbols at the slicer's amplitude A for a signal at the nominal input level.

Scale. The forward transform gives the DFT times 2^-hf and the inverse the sum of the inverse
DFT times 2^-hi (hf and hi are the halvings of their schedules, model/fft.py: 5 and 3). The
lane therefore computes y = (x * h) * 2^(8 - hf - hi) / 2048, where h = IDFT(W) of the Q11
coefficients and x = s8 * 2^(W-8). For a signal of complex RMS L in 8-bit steps the symbol peak
at the matched filter's output is then A = s * 2^(W-8) * kappa * sum(g p) / 2^(3 + hf + hi),
with s the signal's scale and g = p the pulse, which gives kappa. One seed serves both modes:
at one input level an OQPSK component comes out at A / sqrt(2), the slicer's A_q, on the same
circle as the 8PSK points.

Timing range. The header's tau shifts the whole response by tau samples (the ramp R(k) is a
circular delay). The seed spans taps 22..42; the equaliser's converged response also takes up
the channel's dispersion, allowed CHANNEL_ALLOWANCE = 6 samples on each side. Both must stay
inside taps 0..64, so |tau| <= 32 - 10 - 6 = 16 samples (header -16384..16384). Beyond that the
response's tail wraps round the block and lands on the valid samples (see the specification).
"""
import math

import numpy as np

from model import fft, signal

SEED_HALF_SPAN = 10
SEED_DELAY = signal.SEED_DELAY
CHANNEL_ALLOWANCE = 6
TAPS = 65                                   # 64-sample overlap: taps 0..64
COEF_FRAC = 11
COEF_MAX = 32767

# Slicer amplitude A (8PSK radius; OQPSK components at A_q = floor(A / sqrt 2 + 0.5)) per IQ_W,
# at the nominal input level: 48 * 2^(IQ_W - 9), the largest that keeps 5 dB of headroom in the
# inverse transform on the study's worst case. See the specification's section on the
# algorithm for the choice.
AMPLITUDE = {9: 48, 10: 96, 11: 192, 12: 384}


def tau_limit(half_span=SEED_HALF_SPAN, allowance=CHANNEL_ALLOWANCE, delay=SEED_DELAY):
    """Largest |tau| in samples that keeps the shifted response inside taps 0..TAPS-1."""
    return min(delay - half_span - allowance, (TAPS - 1) - delay - half_span - allowance)


TAU_LIMIT = tau_limit()                               # 16 samples
TAU_LIMIT_HEADER = TAU_LIMIT * signal.TAU_UNITS       # 16384


def oqpsk_amplitude(amplitude):
    return int(math.floor(amplitude / math.sqrt(2.0) + 0.5))


def matched_taps(half_span=SEED_HALF_SPAN):
    m = np.arange(-half_span, half_span + 1)
    return m, signal.rrc(m)


def transform_shift(iq_w, schedule=None):
    """hf + hi - 8: the lane's output is (x * h) / 2048 / 2^transform_shift."""
    return fft.fwd_shift(iq_w, schedule) + fft.inv_shift(iq_w, schedule) - 8


def seed_spectrum(iq_w, amplitude=None, level=signal.DEFAULT_LEVEL, delay=SEED_DELAY,
                  half_span=SEED_HALF_SPAN, schedule=None):
    """Complex seed W(k), k = 0..255, in Q11 units (float, before rounding).

    schedule: the transforms' scaling (model/fft.py), None for the specification's."""
    if amplitude is None:
        amplitude = AMPLITUDE[iq_w]
    m, g = matched_taps(half_span)
    energy = signal.pulse_energy()
    scale_8psk = level / math.sqrt(energy / signal.SAMPLES_PER_SYMBOL)
    shift = COEF_FRAC + transform_shift(iq_w, schedule)
    kappa = amplitude * 2.0 ** shift / (scale_8psk * 2.0 ** (iq_w - 8) * float(np.sum(g * g)))
    h = np.zeros(signal.BLOCK)
    h[(m + delay) % signal.BLOCK] = g
    return kappa * np.fft.fft(h)


def seed(iq_w, amplitude=None, level=signal.DEFAULT_LEVEL, delay=SEED_DELAY,
         half_span=SEED_HALF_SPAN, schedule=None):
    """Seed coefficients (coef_re, coef_im), int64 arrays indexed by bin k, Q11."""
    w = seed_spectrum(iq_w, amplitude, level, delay, half_span, schedule)
    re = np.floor(w.real + 0.5).astype(np.int64)
    im = np.floor(w.imag + 0.5).astype(np.int64)
    if max(np.abs(re).max(), np.abs(im).max()) > COEF_MAX:
        raise ValueError("seed exceeds the 16-bit coefficient range; lower the amplitude")
    return re, im


def coef_words(coef_re, coef_im):
    """Coefficient words as written over APB: [15:0] real, [31:16] imaginary."""
    return [int((int(r) & 0xFFFF) | ((int(i) & 0xFFFF) << 16)) for r, i in zip(coef_re, coef_im)]


def word_to_coef(word):
    def s16(v):
        v &= 0xFFFF
        return v - 65536 if v >= 32768 else v
    return s16(word), s16(word >> 16)
