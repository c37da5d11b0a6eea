import math

import numpy as np
import pytest

from model import derot, tables

OQPSK = derot.MODE_OQPSK
PSK8 = derot.MODE_8PSK


def unpack(beats):
    """(96, 3) LLRs (b0, b1, b2) as signed integers"""
    out = np.zeros((96, 3), dtype=np.int64)
    for k, word in enumerate(beats):
        for half in range(2):
            for bit in range(3):
                value = (int(word) >> (15 * half + 5 * bit)) & 0x1F
                out[2 * k + half, bit] = value - 32 if value >= 16 else value
    return out


def samples_from_points(points, phase, iq_w, mode):
    """noise-free samples: 8PSK points at even samples, OQPSK I even and Q odd, turned by phase"""
    y = np.zeros(192, dtype=complex)
    if mode == PSK8:
        y[0::2] = points
        y[1::2] = points * 0.5
    else:
        y[0::2] = points.real + 0.3j
        y[1::2] = 0.3 + 1j * points.imag
    y *= np.exp(1j * phase)
    return np.floor(y.real + 0.5).astype(np.int64), np.floor(y.imag + 0.5).astype(np.int64)


@pytest.mark.parametrize("iq_w", [10, 12])
@pytest.mark.parametrize("degrees", [0.0, 33.0, 135.0, -100.0])
def test_8psk_llr_signs_follow_the_gray_label(iq_w, degrees):
    a = 2 * derot.amplitude(iq_w)
    m = np.arange(96) % 8
    points = a * np.exp(1j * math.pi * (2 * m + 1) / 8)
    phase = math.radians(degrees)
    re, im = samples_from_points(points, phase, iq_w, PSK8)
    phi = int(math.floor(phase / (2 * math.pi) * 65536 + 0.5)) & 0xFFFF
    beats, _, _ = derot.derot_slice(re, im, phi, PSK8, 16, iq_w)
    llrs = unpack(beats)
    for i in range(96):
        label = m[i] ^ (m[i] >> 1)
        for bit in range(3):
            want_one = (label >> bit) & 1
            assert (llrs[i, bit] < 0) == bool(want_one), (i, m[i], bit, llrs[i])
            assert llrs[i, bit] != 0


@pytest.mark.parametrize("iq_w", [10, 12])
def test_oqpsk_llr_signs_and_zero_b2(iq_w):
    a_q = derot.points(iq_w)[0]
    rng = np.random.default_rng(iq_w)
    i_sign = rng.choice([-1, 1], 96)
    q_sign = rng.choice([-1, 1], 96)
    points = a_q * (i_sign + 1j * q_sign)
    phase = math.radians(-120.0)
    re, im = samples_from_points(points, phase, iq_w, OQPSK)
    phi = int(math.floor(phase / (2 * math.pi) * 65536 + 0.5)) & 0xFFFF
    beats, err_re, err_im = derot.derot_slice(re, im, phi, OQPSK, 16, iq_w)
    llrs = unpack(beats)
    assert np.array_equal(llrs[:, 0] < 0, i_sign < 0)
    assert np.array_equal(llrs[:, 1] < 0, q_sign < 0)
    assert np.all(llrs[:, 2] == 0)
    # on the decision points, after rounding, the errors are a step or two
    assert np.all(np.abs(err_re) <= 2) and np.all(np.abs(err_im) <= 2)


def test_llr_scale_and_clamp():
    assert derot.llr(3, 16) == 3
    assert derot.llr(3, 32) == 6
    assert derot.llr(-3, 8) == -1           # rnd(-24, 4) = (-24 + 8) >> 4 = -1
    assert derot.llr(1000, 16) == 15
    assert derot.llr(-1000, 16) == -15
    assert derot.llr(5, 0) == 0


def test_sector_metric_is_the_scaled_difference():
    for rr, ri in [(100, 30), (-30, 100), (-511, -512), (0, 0), (17, -17)]:
        want = (abs(rr) - abs(ri)) / math.sqrt(2)
        assert abs(derot.sector_metric(rr, ri) - want) <= 1.5


@pytest.mark.parametrize("iq_w", [10, 12])
def test_8psk_decisions_and_saturated_errors(iq_w):
    a, (_, a_c, a_s) = derot.amplitude(iq_w), derot.points(iq_w)
    assert derot.slice_8psk(a_c, a_s, iq_w) == (0, 0)
    assert derot.slice_8psk(-a_s, a_c, iq_w) == (0, 0)
    assert derot.slice_8psk(-5, -40, iq_w) == (-a_s + 5, -a_c + 40)
    low = -(1 << (iq_w - 1))
    high = (1 << (iq_w - 1)) - 1
    e_re, e_im = derot.slice_8psk(low, 0, iq_w)
    assert e_re == -a_c - low and e_im == a_s
    e_re, _ = derot.slice_oqpsk(high, 0, iq_w)
    assert e_re == derot.points(iq_w)[0] - high
    assert a == 48 << (iq_w - 9)


@pytest.mark.parametrize("iq_w", [9, 10, 11, 12])
def test_points_are_the_rounded_radius(iq_w):
    a = derot.amplitude(iq_w)
    want = [math.floor(a * v + 0.5) for v in (math.sqrt(0.5), math.cos(math.pi / 8), math.sin(math.pi / 8))]
    assert list(derot.points(iq_w)) == want


def test_beat_flags():
    rng = np.random.default_rng(1)
    re = rng.integers(-100, 100, 192)
    im = rng.integers(-100, 100, 192)
    for mode in (OQPSK, PSK8):
        beats, _, _ = derot.derot_slice(re, im, 1234, mode, 20, 10)
        assert len(beats) == 48
        assert (int(beats[0]) >> 31) == 1
        assert all((int(b) >> 31) == 0 for b in beats[1:])
        assert all(((int(b) >> 30) & 1) == mode for b in beats)


@pytest.mark.parametrize("mode", [OQPSK, PSK8])
@pytest.mark.parametrize("iq_w", [10, 12])
def test_error_stream_layout_and_rotation(mode, iq_w):
    rng = np.random.default_rng(5 + mode)
    gain = 2 ** derot.err_shift(iq_w)
    largest = int(((1 << (iq_w - 1)) - 1) / (gain * 1.5))      # no saturation after the gain
    err_re = rng.integers(-largest, largest + 1, 96)
    err_im = rng.integers(-largest, largest + 1, 96)
    phi = 0x2345
    s_re, s_im = derot.error_stream(err_re, err_im, phi, mode, iq_w)
    assert np.all(s_re[:64] == 0) and np.all(s_im[:64] == 0)
    a = tables.angle_index(phi)
    turn = (tables.SINCOS_COS[a] + 1j * tables.SINCOS_SIN[a]) / 16384.0
    for i in range(96):
        n = 64 + 2 * i
        if mode == OQPSK:
            want_even = err_re[i] * turn * gain
            want_odd = 1j * err_im[i] * turn * gain
        else:
            want_even = (err_re[i] + 1j * err_im[i]) * turn * gain
            want_odd = 0
        assert abs(s_re[n] + 1j * s_im[n] - want_even) <= 1.0
        assert abs(s_re[n + 1] + 1j * s_im[n + 1] - want_odd) <= 1.0
        if mode == PSK8:
            assert s_re[n + 1] == 0 and s_im[n + 1] == 0


def test_derotation_undoes_the_phase():
    c, s = derot.sincos(0x4000)      # a quarter turn
    assert derot.derotate(0, 100, c, s, 10) == (100, 0)
    assert derot.rotate(100, 0, c, s, 10) == (0, 400)   # x 4 gain
    assert derot.rotate(1, 0, c, s, 10) == (0, 4)
