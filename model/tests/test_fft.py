"""Tests of the transform model (model/fft.py).

The model is held to three things: numpy's transforms (fft / 256 and ifft) within the
rounding-noise bound, the defining cases (impulse, constant, tone, inverse of the forward),
and a second, independent implementation that streams the block through single-path delay
feedback stages the way the RTL does (delay lines, position counters, the folded trivial
factors, W + 1 bit sums with the clamp decoded from the operands, the exponent counter and the
quarter-wave table), which must agree bit for bit, clamps included.
"""
import sys
from collections import deque
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import fft, tables  # noqa: E402

WIDTHS = (9, 10, 11, 12)
BITREV = np.array([fft.bitrev8(i) for i in range(256)])

# Rounding-noise bound, complex magnitude in output LSB. Every butterfly adds at most 0.5 to
# each component and a butterfly never enlarges an error it receives ((e_a +- e_b) / 2); a
# twiddle product turns the error without growing it and adds at most 0.5 per component plus
# the table's own error (2^-15 of a W-bit value). Eleven stages: 11 x 0.5 x sqrt(2) + 0.1.
ERROR_BOUND = 11 * 0.5 * np.sqrt(2) + 0.1
# Measured rms of the error for uniform and Gaussian blocks is 1.0 LSB (0.71 of it the
# +0.25 LSB per stage bias of round-half-up); 1.2 leaves room for the sample.
RMS_BOUND = 1.2


def limits(w):
    return -(1 << (w - 1)), (1 << (w - 1)) - 1


def random_block(rng, w, scale=1.0):
    lo, hi = limits(w)
    top = int(hi * scale)
    return rng.integers(-top, top + 1, 256), rng.integers(-top, top + 1, 256)


def natural_spectrum(re, im):
    """Output positions of fft_fwd (or input positions of fft_inv) in bin order."""
    out = np.zeros(256, dtype=complex)
    out[BITREV] = re + 1j * im
    return out


# ---------------------------------------------------------------- independent streaming reference
def _wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _half(u, v, sub, w):
    """As the RTL: W + 1 bit sum with +1, shifted, XOR clamp on (max, min) for a subtraction."""
    lo, hi = limits(w)
    t = _wrap(u - v + 1 if sub else u + v + 1, w + 1)
    h = _wrap(t >> 1, w)
    if sub and u == hi and v == lo:
        h = _wrap(h ^ ((1 << w) - 1), w)
    return h


def _bf_scalar(a, x, phase, jsel, inverse, w):
    (ar, ai), (xr, xi) = a, x
    if not phase:
        return a, x
    if not inverse:
        opr = xi if jsel else xr
        opi = xr if jsel else xi
        out = (_half(ar, opr, False, w), _half(ai, opi, jsel, w))
        fb = (_half(ar, opr, True, w), _half(ai, opi, not jsel, w))
    else:
        out = (_half(ar, xr, False, w), _half(ai, xi, False, w))
        fb = (_half(xi if jsel else ar, ai if jsel else xr, True, w),
              _half(ar if jsel else ai, xr if jsel else xi, True, w))
    return out, fb


def _rom(angle):
    quadrant, r = angle >> 6, angle & 63
    c, s = tables.TWIDDLE_COS[r], tables.TWIDDLE_SIN[r]
    return [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]


def _cmul_scalar(x, angle, inverse, w):
    lo, hi = limits(w)
    c, s = _rom(angle)
    xr, xi = x
    if not inverse:
        pr, pi = xr * c + xi * s, xi * c - xr * s
    else:
        pr, pi = xr * c - xi * s, xr * s + xi * c
    return (min(max((pr + 8192) >> 14, lo), hi), min(max((pi + 8192) >> 14, lo), hi))


def _stream_bf(stream, log2d, second, inverse, w):
    d = 1 << log2d
    line = deque([(0, 0)] * d)
    out = []
    for t, x in enumerate(stream + [(0, 0)] * d):
        pos = t % 256
        phase = (pos >> log2d) & 1
        jsel = bool(second and (pos >> (log2d + 1)) & 1)
        a = line.popleft()
        y, fb = _bf_scalar(a, x, phase, jsel, inverse, w)
        line.append(fb)
        out.append(y)
    return out[d:d + 256]


def _stream_twiddle(stream, tw_pass, inverse, w):
    out = []
    for pos, x in enumerate(stream):
        cw = 8 - 2 * tw_pass
        q = pos & ((1 << cw) - 1)
        n = q & ((1 << (cw - 2)) - 1)
        product = (n if q >> (cw - 1) & 1 else 0) + (2 * n if q >> (cw - 2) & 1 else 0)
        out.append(_cmul_scalar(x, (product << (2 * tw_pass)) & 255, inverse, w))
    return out


def stream_reference(re, im, w, inverse):
    stream = list(zip((int(v) for v in re), (int(v) for v in im)))
    if not inverse:
        plan = [("bf", 7, False), ("bf", 6, True), ("tw", 0), ("bf", 5, False), ("bf", 4, True),
                ("tw", 1), ("bf", 3, False), ("bf", 2, True), ("tw", 2), ("bf", 1, False), ("bf", 0, True)]
    else:
        plan = [("bf", 0, True), ("bf", 1, False), ("tw", 2), ("bf", 2, True), ("bf", 3, False),
                ("tw", 1), ("bf", 4, True), ("bf", 5, False), ("tw", 0), ("bf", 6, True), ("bf", 7, False)]
    for step in plan:
        if step[0] == "bf":
            stream = _stream_bf(stream, step[1], step[2], inverse, w)
        else:
            stream = _stream_twiddle(stream, step[1], inverse, w)
    return np.array([v[0] for v in stream]), np.array([v[1] for v in stream])


def extreme_block(rng, w):
    lo, hi = limits(w)
    return rng.choice([lo, hi], 256), rng.choice([lo, hi], 256)


# ---------------------------------------------------------------- against numpy
@pytest.mark.parametrize("w", WIDTHS)
def test_forward_matches_numpy(w):
    rng = np.random.default_rng(10 + w)
    errors = []
    for _ in range(50):
        re, im = random_block(rng, w, 0.5)
        out_re, out_im = fft.fft_fwd(re, im, w)
        expected = np.fft.fft(re + 1j * im) / 256
        errors.append(natural_spectrum(out_re, out_im) - expected)
    errors = np.abs(np.array(errors))
    assert errors.max() <= ERROR_BOUND
    assert np.sqrt(np.mean(errors ** 2)) <= RMS_BOUND


@pytest.mark.parametrize("w", WIDTHS)
def test_inverse_matches_numpy(w):
    rng = np.random.default_rng(20 + w)
    errors = []
    for _ in range(50):
        re, im = random_block(rng, w, 0.5)
        out_re, out_im = fft.fft_inv(re, im, w)
        expected = np.fft.ifft(natural_spectrum(re, im))
        errors.append(out_re + 1j * out_im - expected)
    errors = np.abs(np.array(errors))
    assert errors.max() <= ERROR_BOUND
    assert np.sqrt(np.mean(errors ** 2)) <= RMS_BOUND


# ---------------------------------------------------------------- defining cases
@pytest.mark.parametrize("w", WIDTHS)
def test_forward_impulse_gives_flat_spectrum(w):
    lo, hi = limits(w)
    re = np.zeros(256, dtype=np.int64)
    im = np.zeros(256, dtype=np.int64)
    re[0], im[0] = hi, lo
    out_re, out_im = fft.fft_fwd(re, im, w)
    expected = (hi + 1j * lo) / 256
    assert np.abs(out_re + 1j * out_im - expected).max() <= ERROR_BOUND


@pytest.mark.parametrize("w", WIDTHS)
def test_forward_constant_gives_impulse(w):
    _, hi = limits(w)
    re = np.full(256, hi - 7, dtype=np.int64)
    im = np.full(256, -(hi // 3), dtype=np.int64)
    out_re, out_im = fft.fft_fwd(re, im, w)
    # bin 0 sits at position 0; every halving of a sum of equal values is exact here
    assert abs(out_re[0] - (hi - 7)) <= 1 and abs(out_im[0] + hi // 3) <= 1
    assert np.abs(out_re[1:]).max() <= 1 and np.abs(out_im[1:]).max() <= 1


@pytest.mark.parametrize("w", WIDTHS)
@pytest.mark.parametrize("k", (1, 37, 64, 128, 200, 255))
def test_forward_tone_lands_in_its_bin(w, k):
    _, hi = limits(w)
    n = np.arange(256)
    amp = hi - 2
    re = np.floor(amp * np.cos(2 * np.pi * k * n / 256) + 0.5).astype(np.int64)
    im = np.floor(amp * np.sin(2 * np.pi * k * n / 256) + 0.5).astype(np.int64)
    out_re, out_im = fft.fft_fwd(re, im, w)
    spectrum = natural_spectrum(out_re, out_im)
    assert np.argmax(np.abs(spectrum)) == k
    assert abs(spectrum[k] - amp) <= ERROR_BOUND
    others = np.abs(np.delete(spectrum, k))
    assert others.max() <= ERROR_BOUND


@pytest.mark.parametrize("w", WIDTHS)
def test_inverse_flat_spectrum_gives_impulse(w):
    _, hi = limits(w)
    re = np.full(256, hi - 5, dtype=np.int64)
    im = np.full(256, 3 - hi, dtype=np.int64)
    out_re, out_im = fft.fft_inv(re, im, w)
    assert abs(out_re[0] - (hi - 5)) <= 1 and abs(out_im[0] - (3 - hi)) <= 1
    assert np.abs(out_re[1:]).max() <= 1 and np.abs(out_im[1:]).max() <= 1


@pytest.mark.parametrize("w", (11, 12))
@pytest.mark.parametrize("k", (1, 37, 128, 255))
def test_inverse_single_bin_turns_positive(w, k):
    # bin k at input position bitrev8(k) must come out as exp(+j 2 pi k n / 256); the tone is
    # full scale / 256, so only W = 11 and 12 give it more than 2 LSB over the rounding noise
    _, hi = limits(w)
    re = np.zeros(256, dtype=np.int64)
    im = np.zeros(256, dtype=np.int64)
    re[fft.bitrev8(k)] = hi
    out_re, out_im = fft.fft_inv(re, im, w)
    spectrum = np.fft.fft(out_re + 1j * out_im)
    assert np.argmax(np.abs(spectrum)) == k
    n = np.arange(256)
    expected = hi / 256 * np.exp(2j * np.pi * k * n / 256)
    assert np.abs(out_re + 1j * out_im - expected).max() <= ERROR_BOUND


@pytest.mark.parametrize("w", WIDTHS)
def test_forward_of_inverse_restores_spectrum(w):
    # the inverse is the inverse: the exact DFT of fft_inv's output gives back its input
    # spectrum; each time-domain rounding error is spread over the bins with gain 16
    rng = np.random.default_rng(30 + w)
    for _ in range(20):
        re, im = random_block(rng, w, 0.7)
        out_re, out_im = fft.fft_inv(re, im, w)
        restored = np.fft.fft(out_re + 1j * out_im)
        error = np.abs(restored - natural_spectrum(re, im))
        assert np.sqrt(np.mean(error ** 2)) <= 16 * RMS_BOUND


@pytest.mark.parametrize("w", WIDTHS)
def test_round_trip(w):
    # fft_inv(fft_fwd(x)) = x / 256, the two fixed scalings of 1/256
    rng = np.random.default_rng(40 + w)
    for _ in range(20):
        re, im = random_block(rng, w)
        fwd_re, fwd_im = fft.fft_fwd(re, im, w)
        out_re, out_im = fft.fft_inv(fwd_re, fwd_im, w)
        error = np.abs(out_re + 1j * out_im - (re + 1j * im) / 256)
        assert error.max() <= 2 * ERROR_BOUND / 16 + ERROR_BOUND


# ---------------------------------------------------------------- clamps and bit-exactness
@pytest.mark.parametrize("w", WIDTHS)
@pytest.mark.parametrize("inverse", (False, True))
def test_full_scale_reaches_clamps_and_matches_stream(w, inverse):
    rng = np.random.default_rng(50 + w + 100 * inverse)
    lo, hi = limits(w)
    transform = fft.fft_inv if inverse else fft.fft_fwd
    total = fft.Stats()
    for _ in range(6):
        re, im = extreme_block(rng, w)
        stats = fft.Stats()
        out_re, out_im = transform(re, im, w, stats)
        total.tw_clamp += stats.tw_clamp
        total.bf_clamp += stats.bf_clamp
        assert out_re.min() >= lo and out_re.max() <= hi
        assert out_im.min() >= lo and out_im.max() <= hi
        ref_re, ref_im = stream_reference(re, im, w, inverse)
        assert np.array_equal(out_re, ref_re) and np.array_equal(out_im, ref_im)
    assert total.tw_clamp > 0
    assert total.bf_clamp > 0


@pytest.mark.parametrize("w", WIDTHS)
@pytest.mark.parametrize("inverse", (False, True))
def test_difference_clamp(w, inverse):
    # a = max, b = min in the first stage: (a - b + 1) >>> 1 = 2^(W-1) is clamped to 2^(W-1) - 1
    lo, hi = limits(w)
    d = 1 if inverse else 128
    re = np.zeros(256, dtype=np.int64)
    im = np.zeros(256, dtype=np.int64)
    re[0], re[d] = hi, lo
    stats = fft.Stats()
    transform = fft.fft_inv if inverse else fft.fft_fwd
    out_re, out_im = transform(re, im, w, stats)
    assert stats.bf_clamp >= 1
    ref_re, ref_im = stream_reference(re, im, w, inverse)
    assert np.array_equal(out_re, ref_re) and np.array_equal(out_im, ref_im)


@pytest.mark.parametrize("w", WIDTHS)
@pytest.mark.parametrize("inverse", (False, True))
def test_random_blocks_match_stream(w, inverse):
    rng = np.random.default_rng(60 + w + 100 * inverse)
    transform = fft.fft_inv if inverse else fft.fft_fwd
    for _ in range(4):
        re, im = random_block(rng, w)
        out_re, out_im = transform(re, im, w)
        ref_re, ref_im = stream_reference(re, im, w, inverse)
        assert np.array_equal(out_re, ref_re) and np.array_equal(out_im, ref_im)


def test_stream_reference_sees_a_changed_model():
    # the comparison above must be able to fail: a model with plain (a - b) >>> 1 differs
    rng = np.random.default_rng(7)
    re, im = random_block(rng, 10)
    original = fft._halve
    try:
        fft._halve = lambda t, w, stats: np.minimum(t >> 1, (1 << (w - 1)) - 1)
        out_re, _ = fft.fft_fwd(re, im, 10)
    finally:
        fft._halve = original
    ref_re, _ = stream_reference(re, im, 10, False)
    assert not np.array_equal(out_re, ref_re)


def test_twiddle_exponents_cover_the_table():
    for tw_pass, largest in ((0, 189), (1, 180), (2, 144)):
        e = fft.twiddle_exponent(np.arange(256), tw_pass)
        assert e.max() == largest and e.min() == 0


def test_latency_within_budget():
    assert fft.FWD_LATENCY == 269 and fft.INV_LATENCY == 269
    assert fft.EXTRA_LATENCY <= 14


def test_rejects_bad_input():
    with pytest.raises(ValueError):
        fft.fft_fwd(np.full(256, 512), np.zeros(256, dtype=np.int64), 10)
    with pytest.raises(ValueError):
        fft.fft_inv(np.zeros(255, dtype=np.int64), np.zeros(255, dtype=np.int64), 10)
    with pytest.raises(ValueError):
        fft.fft_fwd(np.zeros(256, dtype=np.int64), np.zeros(256, dtype=np.int64), 13)


# figures of the specification's precision table: Gaussian blocks 12 dB below full scale
SQNR_DB = {9: (15.0, 15.2), 10: (21.1, 21.3), 11: (27.1, 27.2), 12: (33.1, 33.2)}


@pytest.mark.parametrize("w", WIDTHS)
def test_sqnr_matches_specification(w):
    rng = np.random.default_rng(70 + w)
    lo, hi = limits(w)
    sqnr = []
    for inverse in (False, True):
        signal = 0.0
        noise = 0.0
        for _ in range(200):
            re = np.clip(np.round(rng.normal(0, hi / 4, 256)), lo, hi).astype(np.int64)
            im = np.clip(np.round(rng.normal(0, hi / 4, 256)), lo, hi).astype(np.int64)
            if inverse:
                out_re, out_im = fft.fft_inv(re, im, w)
                got = out_re + 1j * out_im
                expected = np.fft.ifft(natural_spectrum(re, im))
            else:
                out_re, out_im = fft.fft_fwd(re, im, w)
                got = natural_spectrum(out_re, out_im)
                expected = np.fft.fft(re + 1j * im) / 256
            signal += np.sum(np.abs(expected) ** 2)
            noise += np.sum(np.abs(got - expected) ** 2)
        sqnr.append(10 * np.log10(signal / noise))
    assert abs(sqnr[0] - SQNR_DB[w][0]) <= 0.3
    assert abs(sqnr[1] - SQNR_DB[w][1]) <= 0.3
