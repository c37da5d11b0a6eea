import re
import sys
from collections import deque
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import fft, tables  # noqa: E402

WIDTHS = (9, 10, 11, 12)
BITREV = np.array([fft.bitrev8(i) for i in range(256)])
ROOT = Path(__file__).resolve().parents[2]
SCHEDULES = (None, fft.ALL_HALVE)     # the lane's, and every stage halving


def error_bound(inverse, schedule=None, w=12):
    """worst rounding error, complex magnitude in output LSB, of a block that reaches no clamp"""
    sched = fft.schedule_of(w, schedule)
    halve_mask = sched.inv_halve if inverse else sched.fwd_halve
    bound = 0.0
    for stage in (fft.INV_STAGES if inverse else fft.FWD_STAGES):
        if stage[0] == "tw":
            bound += 0.5 * np.sqrt(2) + 2.0 ** (w - 1) * 2 * 2.0 ** -15
        elif halve_mask & stage[1]:
            bound += 0.5 * np.sqrt(2)
        else:
            bound *= 2
    return bound


# measured rms error is 1.5 lsb (1.0 with every stage halving), so 1.8 leaves room for the sample
RMS_BOUND = {None: 1.8, fft.ALL_HALVE: 1.2}


def limits(w):
    return -(1 << (w - 1)), (1 << (w - 1)) - 1


def random_block(rng, w, scale=1.0):
    lo, hi = limits(w)
    top = int(hi * scale)
    return rng.integers(-top, top + 1, 256), rng.integers(-top, top + 1, 256)


def natural_spectrum(re, im):
    """output positions of fft_fwd (or input positions of fft_inv) in bin order"""
    out = np.zeros(256, dtype=complex)
    out[BITREV] = re + 1j * im
    return out


# independent streaming reference
def _wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _combine(u, v, sub, halve, w):
    """as the RTL: a W + 1 bit sum; halving adds 1 and shifts, with an XOR clamp on (max, min) for a subtraction; full size takes the limit of the sign where bits W and W-1 differ"""
    lo, hi = limits(w)
    if halve:
        t = _wrap(u - v + 1 if sub else u + v + 1, w + 1)
        h = _wrap(t >> 1, w)
        if sub and u == hi and v == lo:
            h = _wrap(h ^ ((1 << w) - 1), w)
        return h
    t = _wrap(u - v if sub else u + v, w + 1)
    if (t >> w & 1) != (t >> (w - 1) & 1):
        return lo if t < 0 else hi
    return _wrap(t, w)


def _bf_scalar(a, x, phase, jsel, inverse, halve, w):
    (ar, ai), (xr, xi) = a, x
    if not phase:
        return a, x

    def c(u, v, sub):
        return _combine(u, v, sub, halve, w)
    if not inverse:
        opr = xi if jsel else xr
        opi = xr if jsel else xi
        out = (c(ar, opr, False), c(ai, opi, jsel))
        fb = (c(ar, opr, True), c(ai, opi, not jsel))
    else:
        out = (c(ar, xr, False), c(ai, xi, False))
        fb = (c(xi if jsel else ar, ai if jsel else xr, True),
              c(ar if jsel else ai, xr if jsel else xi, True))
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


def _stream_bf(stream, log2d, second, inverse, halve, w):
    d = 1 << log2d
    line = deque([(0, 0)] * d)
    out = []
    for t, x in enumerate(stream + [(0, 0)] * d):
        pos = t % 256
        phase = (pos >> log2d) & 1
        jsel = bool(second and (pos >> (log2d + 1)) & 1)
        a = line.popleft()
        y, fb = _bf_scalar(a, x, phase, jsel, inverse, halve, w)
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


def stream_reference(re, im, w, inverse, halve_mask=None):
    """halve_mask: bit k for the stage with delay 2^k; None for the specification's"""
    if halve_mask is None:
        sched = fft.SCHEDULES[w]
        halve_mask = sched.inv_halve if inverse else sched.fwd_halve
    stream = list(zip((int(v) for v in re), (int(v) for v in im)))
    if not inverse:
        plan = [("bf", 7, False), ("bf", 6, True), ("tw", 0), ("bf", 5, False), ("bf", 4, True),
                ("tw", 1), ("bf", 3, False), ("bf", 2, True), ("tw", 2), ("bf", 1, False), ("bf", 0, True)]
    else:
        plan = [("bf", 0, True), ("bf", 1, False), ("tw", 2), ("bf", 2, True), ("bf", 3, False),
                ("tw", 1), ("bf", 4, True), ("bf", 5, False), ("tw", 0), ("bf", 6, True), ("bf", 7, False)]
    for step in plan:
        if step[0] == "bf":
            stream = _stream_bf(stream, step[1], step[2], inverse, bool(halve_mask >> step[1] & 1), w)
        else:
            stream = _stream_twiddle(stream, step[1], inverse, w)
    return np.array([v[0] for v in stream]), np.array([v[1] for v in stream])


def extreme_block(rng, w):
    lo, hi = limits(w)
    return rng.choice([lo, hi], 256), rng.choice([lo, hi], 256)


def fwd(re, im, w, stats=None, schedule=None):
    return fft.fft_fwd(re, im, w, stats, schedule)


def inv(re, im, w, stats=None, schedule=None):
    return fft.fft_inv(re, im, w, stats, schedule)


def fwd_gain(w, schedule=None):
    return 2.0 ** -fft.fwd_shift(w, schedule)


def inv_gain(w, schedule=None):
    return 256 * 2.0 ** -fft.inv_shift(w, schedule)


# schedule
def test_schedule_is_the_same_at_every_width_and_matches_the_rtl_defaults():
    sched = fft.SCHEDULES[9]
    assert all(fft.SCHEDULES[w] == sched for w in WIDTHS)
    assert (fft.fwd_shift(9), fft.inv_shift(9)) == (5, 3)
    for name, want in (("fft_fwd", sched.fwd_halve), ("fft_inv", sched.inv_halve)):
        text = (ROOT / "rtl" / f"{name}.sv").read_text()
        found = re.findall(r"parameter logic \[7:0\] HALVE = 8'b([01_]+)", text)
        assert len(found) == 1, f"{name}: no HALVE default"
        assert int(found[0].replace("_", ""), 2) == want, f"{name}: HALVE differs from the model"


# against numpy
# noise-like blocks at these levels reach no clamp
@pytest.mark.parametrize("w", WIDTHS)
@pytest.mark.parametrize("schedule", SCHEDULES)
def test_forward_matches_numpy(w, schedule):
    rng = np.random.default_rng(10 + w)
    errors = []
    for _ in range(50):
        re, im = random_block(rng, w, 0.25)
        stats = fft.Stats()
        out_re, out_im = fwd(re, im, w, stats, schedule)
        assert stats.bf_clamp == 0 and stats.tw_clamp == 0
        expected = np.fft.fft(re + 1j * im) * fwd_gain(w, schedule)
        errors.append(natural_spectrum(out_re, out_im) - expected)
    errors = np.abs(np.array(errors))
    assert errors.max() <= error_bound(False, schedule, w)
    assert np.sqrt(np.mean(errors ** 2)) <= RMS_BOUND[schedule]


@pytest.mark.parametrize("w", WIDTHS)
@pytest.mark.parametrize("schedule", SCHEDULES)
def test_inverse_matches_numpy(w, schedule):
    rng = np.random.default_rng(20 + w)
    errors = []
    for _ in range(50):
        re, im = random_block(rng, w, 0.125)
        stats = fft.Stats()
        out_re, out_im = inv(re, im, w, stats, schedule)
        assert stats.bf_clamp == 0 and stats.tw_clamp == 0
        expected = np.fft.ifft(natural_spectrum(re, im)) * inv_gain(w, schedule)
        errors.append(out_re + 1j * out_im - expected)
    errors = np.abs(np.array(errors))
    assert errors.max() <= error_bound(True, schedule, w)
    assert np.sqrt(np.mean(errors ** 2)) <= RMS_BOUND[schedule]


def test_error_bound_is_not_vacuous():
    # the bound must be able to fail: the largest error seen is at least a third of it
    rng = np.random.default_rng(5)
    worst = 0.0
    for _ in range(200):
        re, im = random_block(rng, 9, 0.25)
        out_re, out_im = fwd(re, im, 9)
        expected = np.fft.fft(re + 1j * im) * fwd_gain(9)
        worst = max(worst, np.abs(natural_spectrum(out_re, out_im) - expected).max())
    assert error_bound(False, None, 9) / 3 <= worst <= error_bound(False, None, 9)


# defining cases
@pytest.mark.parametrize("w", WIDTHS)
def test_forward_impulse_gives_flat_spectrum(w):
    lo, hi = limits(w)
    re = np.zeros(256, dtype=np.int64)
    im = np.zeros(256, dtype=np.int64)
    re[0], im[0] = hi, lo
    out_re, out_im = fwd(re, im, w)
    expected = (hi + 1j * lo) * fwd_gain(w)
    assert np.abs(out_re + 1j * out_im - expected).max() <= error_bound(False, None, w)


@pytest.mark.parametrize("w", WIDTHS)
def test_forward_constant_gives_impulse(w):
    # the forward gain on a constant is 256 / 32 = 8, so 1/8 of full scale fills bin 0
    _, hi = limits(w)
    c_re, c_im = hi // 8 - 7, -(hi // 24)
    re = np.full(256, c_re, dtype=np.int64)
    im = np.full(256, c_im, dtype=np.int64)
    out_re, out_im = fwd(re, im, w)
    # bin 0 sits at position 0; every sum of equal values is exact here
    assert abs(out_re[0] - 8 * c_re) <= 1 and abs(out_im[0] - 8 * c_im) <= 1
    assert np.abs(out_re[1:]).max() <= 1 and np.abs(out_im[1:]).max() <= 1


@pytest.mark.parametrize("w", WIDTHS)
@pytest.mark.parametrize("k", (1, 37, 64, 128, 200, 255))
def test_forward_tone_lands_in_its_bin(w, k):
    _, hi = limits(w)
    n = np.arange(256)
    amp = hi / 8 - 2
    re = np.floor(amp * np.cos(2 * np.pi * k * n / 256) + 0.5).astype(np.int64)
    im = np.floor(amp * np.sin(2 * np.pi * k * n / 256) + 0.5).astype(np.int64)
    stats = fft.Stats()
    out_re, out_im = fwd(re, im, w, stats)
    assert stats.bf_clamp == 0 and stats.tw_clamp == 0
    spectrum = natural_spectrum(out_re, out_im)
    assert np.argmax(np.abs(spectrum)) == k
    bound = error_bound(False, None, w)
    assert abs(spectrum[k] - 8 * amp) <= bound + 8 * 0.5 * np.sqrt(2)
    others = np.abs(np.delete(spectrum, k))
    assert others.max() <= bound + 8 * 0.5 * np.sqrt(2)


@pytest.mark.parametrize("w", WIDTHS)
def test_inverse_flat_spectrum_gives_impulse(w):
    # the inverse gain on a flat spectrum is 256 / 8 = 32
    _, hi = limits(w)
    c_re, c_im = hi // 32 - 1, 1 - hi // 32
    re = np.full(256, c_re, dtype=np.int64)
    im = np.full(256, c_im, dtype=np.int64)
    out_re, out_im = inv(re, im, w)
    assert abs(out_re[0] - 32 * c_re) <= 1 and abs(out_im[0] - 32 * c_im) <= 1
    assert np.abs(out_re[1:]).max() <= 1 and np.abs(out_im[1:]).max() <= 1


@pytest.mark.parametrize("w", WIDTHS)
@pytest.mark.parametrize("k", (1, 37, 128, 255))
def test_inverse_single_bin_turns_positive(w, k):
    # bin k at input position bitrev8(k) must come out as exp(+j 2 pi k n / 256) / 8
    _, hi = limits(w)
    re = np.zeros(256, dtype=np.int64)
    im = np.zeros(256, dtype=np.int64)
    re[fft.bitrev8(k)] = hi
    out_re, out_im = inv(re, im, w)
    spectrum = np.fft.fft(out_re + 1j * out_im)
    assert np.argmax(np.abs(spectrum)) == k
    n = np.arange(256)
    expected = hi / 8 * np.exp(2j * np.pi * k * n / 256)
    assert np.abs(out_re + 1j * out_im - expected).max() <= error_bound(True, None, w)


@pytest.mark.parametrize("w", WIDTHS)
def test_forward_of_inverse_restores_spectrum(w):
    # the exact DFT of fft_inv's output, times 8 / 256, gives back its input spectrum; each
    # time-domain rounding error is spread over the bins with gain 16 / 32
    rng = np.random.default_rng(30 + w)
    for _ in range(20):
        re, im = random_block(rng, w, 0.125)
        out_re, out_im = inv(re, im, w)
        restored = np.fft.fft(out_re + 1j * out_im) / inv_gain(w)
        error = np.abs(restored - natural_spectrum(re, im))
        assert np.sqrt(np.mean(error ** 2)) <= 0.5 * RMS_BOUND[None]


@pytest.mark.parametrize("w", WIDTHS)
def test_round_trip(w):
    # fft_inv(fft_fwd(x)) = x * 256 / (32 * 8) = x: the two schedules together have unit gain
    rng = np.random.default_rng(40 + w)
    for _ in range(20):
        re, im = random_block(rng, w, 0.125)
        fwd_re, fwd_im = fwd(re, im, w)
        out_re, out_im = inv(fwd_re, fwd_im, w)
        error = np.abs(out_re + 1j * out_im - (re + 1j * im))
        # forward error through the inverse (gain 32 / 16 on noise) plus the inverse's own
        assert np.sqrt(np.mean(error ** 2)) <= 2 * RMS_BOUND[None] + RMS_BOUND[None]


# clamps and bit-exactness
def halving_clamps(stats, inverse, w):
    """clamps in halving stages (a difference of (max, min)) and in full-size stages"""
    sched = fft.SCHEDULES[w]
    halve_mask = sched.inv_halve if inverse else sched.fwd_halve
    counts = [(int(k[3:]), v) for k, v in stats.stage.items() if k.startswith("bf")]
    halving = sum(v for d, v in counts if halve_mask & d)
    full = sum(v for d, v in counts if not halve_mask & d)
    return halving, full


@pytest.mark.parametrize("w", WIDTHS)
@pytest.mark.parametrize("inverse", (False, True))
def test_full_scale_reaches_clamps_and_matches_stream(w, inverse):
    rng = np.random.default_rng(50 + w + 100 * inverse)
    lo, hi = limits(w)
    transform = inv if inverse else fwd
    total = fft.Stats()
    for _ in range(6):
        re, im = extreme_block(rng, w)
        stats = fft.Stats()
        out_re, out_im = transform(re, im, w, stats)
        total.tw_clamp += stats.tw_clamp
        for name, count in stats.stage.items():
            total.add(name, count)
        assert out_re.min() >= lo and out_re.max() <= hi
        assert out_im.min() >= lo and out_im.max() <= hi
        ref_re, ref_im = stream_reference(re, im, w, inverse)
        assert np.array_equal(out_re, ref_re) and np.array_equal(out_im, ref_im)
    halving, full = halving_clamps(total, inverse, w)
    assert total.tw_clamp > 0
    assert halving > 0 and full > 0


@pytest.mark.parametrize("w", WIDTHS)
@pytest.mark.parametrize("inverse", (False, True))
def test_difference_clamp_of_a_halving_stage(w, inverse):
    # a = max, b = min in the first stage: (a - b + 1) >>> 1 = 2^(W-1) is clamped to 2^(W-1) - 1;
    # the inverse's first stage keeps full size, so the case is checked with every stage halving
    lo, hi = limits(w)
    d = 1 if inverse else 128
    re = np.zeros(256, dtype=np.int64)
    im = np.zeros(256, dtype=np.int64)
    re[0], re[d] = hi, lo
    stats = fft.Stats()
    transform = inv if inverse else fwd
    out_re, out_im = transform(re, im, w, stats, fft.ALL_HALVE)
    assert stats.stage[f"bf {d}"] >= 1
    ref_re, ref_im = stream_reference(re, im, w, inverse, 0xFF)
    assert np.array_equal(out_re, ref_re) and np.array_equal(out_im, ref_im)


@pytest.mark.parametrize("w", WIDTHS)
@pytest.mark.parametrize("inverse", (False, True))
def test_full_size_stage_saturates_both_ways(w, inverse):
    # max + max and min + min in a full-size first stage saturate: the inverse's first stage
    # keeps full size in the schedule, the forward's is checked with none halving
    lo, hi = limits(w)
    d = 1 if inverse else 128
    mask = fft.SCHEDULES[w].inv_halve if inverse else 0
    re = np.zeros(256, dtype=np.int64)
    im = np.zeros(256, dtype=np.int64)
    re[0], re[d] = hi, hi
    im[0], im[d] = lo, lo
    stats = fft.Stats()
    schedule = None if inverse else fft.Schedule(0, 0, "up")
    transform = inv if inverse else fwd
    out_re, out_im = transform(re, im, w, stats, schedule)
    assert stats.stage[f"bf {d}"] >= 2
    ref_re, ref_im = stream_reference(re, im, w, inverse, mask)
    assert np.array_equal(out_re, ref_re) and np.array_equal(out_im, ref_im)


@pytest.mark.parametrize("w", WIDTHS)
@pytest.mark.parametrize("inverse", (False, True))
def test_random_blocks_match_stream(w, inverse):
    rng = np.random.default_rng(60 + w + 100 * inverse)
    transform = inv if inverse else fwd
    for scale in (1.0, 0.25):
        for _ in range(2):
            re, im = random_block(rng, w, scale)
            out_re, out_im = transform(re, im, w)
            ref_re, ref_im = stream_reference(re, im, w, inverse)
            assert np.array_equal(out_re, ref_re) and np.array_equal(out_im, ref_im)


@pytest.mark.parametrize("inverse", (False, True))
def test_other_masks_match_stream(inverse):
    # the masks are parameters of the RTL; a few others must agree too
    rng = np.random.default_rng(8 + inverse)
    for halve_mask in (0xFF, 0x00, 0xAA, 0x5C):
        schedule = fft.Schedule(halve_mask, halve_mask, "up")
        re, im = random_block(rng, 10, 0.5)
        out_re, out_im = (inv if inverse else fwd)(re, im, 10, None, schedule)
        ref_re, ref_im = stream_reference(re, im, 10, inverse, halve_mask)
        assert np.array_equal(out_re, ref_re) and np.array_equal(out_im, ref_im)


def test_stream_reference_sees_a_changed_model():
    # the comparison above must be able to fail: a model with plain (a - b) >>> 1 differs, and
    # so does one with another mask
    rng = np.random.default_rng(7)
    re, im = random_block(rng, 10, 0.25)
    ref_re, _ = stream_reference(re, im, 10, False)
    original = fft._halve
    try:
        fft._halve = lambda t, w, rounding: (t >> 1, 0)
        out_re, _ = fwd(re, im, 10)
    finally:
        fft._halve = original
    assert not np.array_equal(out_re, ref_re)
    other = fft.Schedule(fft.FWD_HALVE ^ 0x03, fft.INV_HALVE, "up")
    out_re, _ = fwd(re, im, 10, None, other)
    assert not np.array_equal(out_re, ref_re)


def test_unbiased_roundings_of_the_study():
    # "odd" ORs the dropped bit into the LSB, "even" rounds half to even; both are unbiased
    t = np.arange(-64, 64)
    for rounding in ("odd", "even"):
        h, clamped = fft._halve(t, 9, rounding)
        assert clamped == 0
        assert abs(np.mean(h - t / 2)) < 1e-12
        assert np.all(np.abs(h - t / 2) <= 0.5)
    h, _ = fft._halve(t, 9, "up")
    assert np.mean(h - t / 2) == 0.25


def test_twiddle_exponents_cover_the_table():
    for tw_pass, largest in ((0, 189), (1, 180), (2, 144)):
        e = fft.twiddle_exponent(np.arange(256), tw_pass)
        assert e.max() == largest and e.min() == 0


def test_latency_within_budget():
    assert fft.FWD_LATENCY == 269 and fft.INV_LATENCY == 269
    assert fft.EXTRA_LATENCY <= 14


def test_rejects_bad_input():
    with pytest.raises(ValueError):
        fwd(np.full(256, 512), np.zeros(256, dtype=np.int64), 10)
    with pytest.raises(ValueError):
        inv(np.zeros(255, dtype=np.int64), np.zeros(255, dtype=np.int64), 10)
    with pytest.raises(ValueError):
        fwd(np.zeros(256, dtype=np.int64), np.zeros(256, dtype=np.int64), 13)


# sqnr in db of gaussian blocks, (forward, inverse) per width and schedule, forward input 10 db
# and inverse input 20 db under full scale
SQNR_DB = {
    None: {9: (28.7, 30.4), 10: (34.8, 36.4), 11: (40.8, 42.5), 12: (46.8, 48.5)},
    fft.ALL_HALVE: {9: (14.1, 4.3), 10: (20.1, 10.3), 11: (26.1, 16.3), 12: (32.2, 22.3)},
}


@pytest.mark.parametrize("w", WIDTHS)
@pytest.mark.parametrize("schedule", SCHEDULES)
def test_sqnr_matches_specification(w, schedule):
    rng = np.random.default_rng(70 + w)
    lo, hi = limits(w)
    sqnr = []
    for inverse, level_db in ((False, -10.0), (True, -20.0)):
        sd = (hi + 1) * 10 ** (level_db / 20) / np.sqrt(2)
        signal = 0.0
        noise = 0.0
        for _ in range(200):
            re = np.clip(np.floor(rng.normal(0, sd, 256) + 0.5), lo, hi).astype(np.int64)
            im = np.clip(np.floor(rng.normal(0, sd, 256) + 0.5), lo, hi).astype(np.int64)
            if inverse:
                out_re, out_im = inv(re, im, w, None, schedule)
                got = out_re + 1j * out_im
                expected = np.fft.ifft(natural_spectrum(re, im)) * inv_gain(w, schedule)
            else:
                out_re, out_im = fwd(re, im, w, None, schedule)
                got = natural_spectrum(out_re, out_im)
                expected = np.fft.fft(re + 1j * im) * fwd_gain(w, schedule)
            signal += np.sum(np.abs(expected) ** 2)
            noise += np.sum(np.abs(got - expected) ** 2)
        sqnr.append(10 * np.log10(signal / noise))
    assert abs(sqnr[0] - SQNR_DB[schedule][w][0]) <= 0.3
    assert abs(sqnr[1] - SQNR_DB[schedule][w][1]) <= 0.3
