import math
from pathlib import Path

import numpy as np
import pytest

from model import gen_sincos_rom, perbin as pb, tables

ROOT = Path(__file__).resolve().parents[2]


def test_bitrev8_is_an_involution():
    p = np.arange(256)
    assert np.array_equal(pb.bitrev8(pb.bitrev8(p)), p)
    assert pb.bitrev8(1) == 128 and pb.bitrev8(2) == 64 and pb.bitrev8(3) == 192


def test_ramp_is_one_without_offset():
    rc, rs = pb.ramp(0)
    assert np.all(rc == 16384) and np.all(rs == 0)


@pytest.mark.parametrize("tau", [1, -1, 512, 3584, -2304, 7885, 32767, -32768])
def test_ramp_follows_the_linear_phase(tau):
    rc, rs = pb.ramp(tau)
    want = -2 * math.pi * pb.SIGNED_BINS * tau / (256 * 1024)
    got = np.arctan2(rs, rc)
    err = np.angle(np.exp(1j * (got - want)))
    # one table step is 2 pi / 1024; rounding to the nearest step leaves half of it
    assert np.max(np.abs(err)) <= math.pi / 1024 + 1e-3


def test_first_two_positions_as_the_rtl_takes_them():
    # position 0 is bin 0 (R = 1 for any tau); position 1 is bin 128, k' = -128, whose angle the
    # RTL keeps per block as bits 10:1 of tau + 1
    for tau in range(-32768, 32768):
        assert pb.ramp_angle(0, tau) == 0
        assert pb.ramp_angle(-128, tau) == (((tau + 1) & 0xFFFF) >> 1) & 1023


def test_angle_from_an_18_bit_product():
    # the RTL forms (128 - k' tau) mod 2^18 and takes bits 17:8
    rng = np.random.default_rng(5)
    for tau in rng.integers(-32768, 32768, 200):
        for k in range(-128, 128):
            phase = (128 - k * int(tau)) & ((1 << 18) - 1)
            assert phase >> 8 == pb.ramp_angle(k, tau)


def test_perbin_by_hand():
    # one element at position 1 (bin 128, k' = -128) with tau = 512: ph18 = 65536, a = 256,
    # R = (COS[256], SIN[256]) = (0, 16384) = j
    x_re = np.zeros(256, dtype=np.int64)
    x_im = np.zeros(256, dtype=np.int64)
    x_re[1], x_im[1] = 100, -30
    coef_re = np.zeros(256, dtype=np.int64)
    coef_im = np.zeros(256, dtype=np.int64)
    coef_re[128], coef_im[128] = 1024, 2048          # 0.5 + 1j
    y_re, y_im, z_re, z_im = pb.perbin(x_re, x_im, 512, coef_re, coef_im, 10)
    assert (z_re[1], z_im[1]) == (30, 100)           # j (100 - 30j)
    # (30 + 100j)(0.5 + 1j) = 15 - 100 + (30 + 50)j
    assert (y_re[1], y_im[1]) == (-85, 80)
    assert np.count_nonzero(y_re) == 1 and np.count_nonzero(z_im) == 1


def test_perbin_rounds_half_up_and_clamps():
    x_re = np.full(256, -512, dtype=np.int64)
    x_im = np.full(256, -512, dtype=np.int64)
    w = np.full(256, 2048, dtype=np.int64)
    y_re, y_im, z_re, z_im = pb.perbin(x_re, x_im, 0, w, np.zeros(256, dtype=np.int64), 10)
    assert np.all(z_re == -512) and np.all(y_re == -512)
    # W = 1 + 1j: Y = (-512 + 512) + (-1024)j, the imaginary part clamped
    y_re, y_im, _, _ = pb.perbin(x_re, x_im, 0, w, w, 10)
    assert np.all(y_re == 0) and np.all(y_im == -512)
    # rnd(x, 11) rounds half up: Z = 1 and W = 1024 (one half) gives 1, W = -1024 gives 0
    x1 = np.ones(256, dtype=np.int64)
    y_re, _, _, _ = pb.perbin(x1, 0 * x1, 0, 1024 * x1, 0 * x1, 10)
    assert np.all(y_re == 1)
    y_re, _, _, _ = pb.perbin(x1, 0 * x1, 0, -1024 * x1, 0 * x1, 10)
    assert np.all(y_re == 0)


def test_update_by_hand():
    z_re = np.zeros(256, dtype=np.int64)
    z_im = np.zeros(256, dtype=np.int64)
    e_re = np.zeros(256, dtype=np.int64)
    e_im = np.zeros(256, dtype=np.int64)
    z_re[3], z_im[3], e_re[3], e_im[3] = 3, -2, 5, 7  # position 3 is bin 192
    coef_re = np.zeros(256, dtype=np.int64)
    coef_im = np.zeros(256, dtype=np.int64)
    coef_re[192], coef_im[192] = 100, -50
    # conj(Z) E = (3 + 2j)(5 + 7j) = 1 + 31j; rnd(., 1) = (1, 16)
    w_re, w_im = pb.coef_update(coef_re, coef_im, z_re, z_im, e_re, e_im, 1, True, 10)
    assert (w_re[192], w_im[192]) == (101, -34)
    assert np.count_nonzero(w_re) == 1
    w_re, w_im = pb.coef_update(coef_re, coef_im, z_re, z_im, e_re, e_im, 1, False, 10)
    assert np.array_equal(w_re, coef_re) and np.array_equal(w_im, coef_im)


def test_update_saturates_and_vanishes():
    big = np.full(256, -2048, dtype=np.int64)
    coef = np.full(256, 32000, dtype=np.int64)
    # conj(Z) E with Z = E = -2048 - 2048j: 2 * 2048^2 real, 0 imaginary
    w_re, w_im = pb.coef_update(coef, -coef, big, big, big, big, 0, True, 12)
    assert np.all(w_re == 32767) and np.all(w_im == -32000)
    # Z = 2048 + 2048j against the same E: -2 * 2048^2 real
    w_re, w_im = pb.coef_update(-coef, coef, -big, -big, big, big, 0, True, 12)
    assert np.all(w_re == -32768) and np.all(w_im == 32000)
    w_re, _ = pb.coef_update(coef, coef, big, big, big, big, 31, True, 12)
    assert np.all(w_re == 32000)


def test_rounding_by_shift_and_carry_bit():
    # the RTL forms rnd(g, mu) as (g >>> mu) + g[mu - 1]
    rng = np.random.default_rng(7)
    g = rng.integers(-(1 << 24), 1 << 24, 4000)
    for mu in range(32):
        want = pb.rnd(g, mu)
        bit = ((g >> (mu - 1)) & 1) if mu > 0 else 0
        assert np.array_equal((g >> mu) + bit, want)


def test_words_round_trip():
    rng = np.random.default_rng(3)
    re = rng.integers(-32768, 32768, 256)
    im = rng.integers(-32768, 32768, 256)
    back_re, back_im = pb.coef_parts(pb.coef_word(re, im))
    assert np.array_equal(back_re, re) and np.array_equal(back_im, im)
    assert pb.spec_word(-1, 1) == 0x0001FFFF


def test_sincos_rom_is_current_and_exact():
    gen_sincos_rom.check_symmetry()
    assert (ROOT / "rtl" / "sincos_rom.sv").read_text() == gen_sincos_rom.render()
    for a in range(tables.SINCOS_STEPS):
        assert gen_sincos_rom.rebuild(a) == (tables.SINCOS_COS[a], tables.SINCOS_SIN[a])
