import math

import numpy as np

from model import fft, signal

SEED_HALF_SPAN = 10
SEED_DELAY = signal.SEED_DELAY
CHANNEL_ALLOWANCE = 6
TAPS = 65                                   # 64-sample overlap: taps 0..64
COEF_FRAC = 11
COEF_MAX = 32767

# slicer amplitude per width, the largest that keeps 5 dB of headroom in the inverse transform
AMPLITUDE = {9: 48, 10: 96, 11: 192, 12: 384}


def tau_limit(half_span=SEED_HALF_SPAN, allowance=CHANNEL_ALLOWANCE, delay=SEED_DELAY):
    """largest |tau| in samples that keeps the shifted response inside taps 0..TAPS-1"""
    return min(delay - half_span - allowance, (TAPS - 1) - delay - half_span - allowance)


TAU_LIMIT = tau_limit()                               # 16 samples
TAU_LIMIT_HEADER = TAU_LIMIT * signal.TAU_UNITS       # 16384


def oqpsk_amplitude(amplitude):
    return int(math.floor(amplitude / math.sqrt(2.0) + 0.5))


def matched_taps(half_span=SEED_HALF_SPAN):
    m = np.arange(-half_span, half_span + 1)
    return m, signal.rrc(m)


def transform_shift(iq_w, schedule=None):
    """hf + hi - 8: the lane's output is (x * h) / 2048 / 2^transform_shift"""
    return fft.fwd_shift(iq_w, schedule) + fft.inv_shift(iq_w, schedule) - 8


def seed_spectrum(iq_w, amplitude=None, level=signal.DEFAULT_LEVEL, delay=SEED_DELAY,
                  half_span=SEED_HALF_SPAN, schedule=None):
    """complex seed W(k), k = 0..255, in Q11 units (float, before rounding)"""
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
    """seed coefficients (coef_re, coef_im), int64 arrays indexed by bin k, Q11"""
    w = seed_spectrum(iq_w, amplitude, level, delay, half_span, schedule)
    re = np.floor(w.real + 0.5).astype(np.int64)
    im = np.floor(w.imag + 0.5).astype(np.int64)
    if max(np.abs(re).max(), np.abs(im).max()) > COEF_MAX:
        raise ValueError("seed exceeds the 16-bit coefficient range; lower the amplitude")
    return re, im


def coef_words(coef_re, coef_im):
    """coefficient words as written over APB: [15:0] real, [31:16] imaginary"""
    return [int((int(r) & 0xFFFF) | ((int(i) & 0xFFFF) << 16)) for r, i in zip(coef_re, coef_im)]


def word_to_coef(word):
    def s16(v):
        v &= 0xFFFF
        return v - 65536 if v >= 32768 else v
    return s16(word), s16(word >> 16)
