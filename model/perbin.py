import numpy as np

from model import tables

N = 256
RAMP_BITS = 18
COEF_BITS = 16
COEF_FRAC = 11
RAMP_SHIFT = tables.SINCOS_BITS

_COS = np.array(tables.SINCOS_COS, dtype=np.int64)
_SIN = np.array(tables.SINCOS_SIN, dtype=np.int64)


def bitrev8(p):
    """bin carried by output position p of the forward transform (works on arrays too)"""
    k = 0
    for b in range(8):
        k = k | (((p >> b) & 1) << (7 - b))
    return k


POSITIONS = np.arange(N, dtype=np.int64)
BINS = bitrev8(POSITIONS)
SIGNED_BINS = np.where(BINS >= N // 2, BINS - N, BINS)


def rnd(x, shift):
    """round half up by an arithmetic right shift"""
    x = np.asarray(x, dtype=np.int64)
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat(x, bits):
    lo = -(1 << (bits - 1))
    hi = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(x, dtype=np.int64), lo, hi)


def ramp_angle(signed_bin, tau):
    """table index of R(k) for signed bin k' and timing offset tau"""
    ph18 = (-np.asarray(signed_bin, dtype=np.int64) * int(tau)) & ((1 << RAMP_BITS) - 1)
    return ((ph18 + 128) >> 8) & (tables.SINCOS_STEPS - 1)


def ramp(tau):
    """(Rc, Rs) in position order for timing offset tau"""
    a = ramp_angle(SIGNED_BINS, tau)
    return _COS[a], _SIN[a]


def cmul(a_re, a_im, b_re, b_im, shift, bits):
    """sat_bits(rnd(a b, shift)), with the same products and sums as the rtl"""
    a_re = np.asarray(a_re, dtype=np.int64)
    a_im = np.asarray(a_im, dtype=np.int64)
    b_re = np.asarray(b_re, dtype=np.int64)
    b_im = np.asarray(b_im, dtype=np.int64)
    p_re = sat(rnd(a_re * b_re - a_im * b_im, shift), bits)
    p_im = sat(rnd(a_re * b_im + a_im * b_re, shift), bits)
    return p_re, p_im


def perbin(x_re, x_im, tau, coef_re, coef_im, iq_w):
    """one data block: returns (y_re, y_im, z_re, z_im), all in position order"""
    r_re, r_im = ramp(tau)
    z_re, z_im = cmul(x_re, x_im, r_re, r_im, RAMP_SHIFT, iq_w)
    w_re = np.asarray(coef_re, dtype=np.int64)[BINS]
    w_im = np.asarray(coef_im, dtype=np.int64)[BINS]
    y_re, y_im = cmul(z_re, z_im, w_re, w_im, COEF_FRAC, iq_w)
    return y_re, y_im, z_re, z_im


def update_step(z_re, z_im, e_re, e_im, mu):
    """rnd(conj(Z) E, mu) for each position"""
    z_re = np.asarray(z_re, dtype=np.int64)
    z_im = np.asarray(z_im, dtype=np.int64)
    e_re = np.asarray(e_re, dtype=np.int64)
    e_im = np.asarray(e_im, dtype=np.int64)
    p_re = z_re * e_re + z_im * e_im
    p_im = z_re * e_im - z_im * e_re
    return rnd(p_re, mu), rnd(p_im, mu)


def coef_update(coef_re, coef_im, z_re, z_im, e_re, e_im, mu, adapt, iq_w):
    """one error block: returns the new (coef_re, coef_im), indexed by bin"""
    new_re = np.array(coef_re, dtype=np.int64)
    new_im = np.array(coef_im, dtype=np.int64)
    if not adapt:
        return new_re, new_im
    if not 0 <= mu <= 31:
        raise ValueError(f"mu {mu} outside 0..31")
    d_re, d_im = update_step(z_re, z_im, e_re, e_im, mu)
    new_re[BINS] = sat(new_re[BINS] + d_re, COEF_BITS)
    new_im[BINS] = sat(new_im[BINS] + d_im, COEF_BITS)
    return new_re, new_im


def spec_word(z_re, z_im):
    """u_spec word: Zr in [15:0], Zi in [31:16], each sign-extended to 16 bits"""
    return ((np.asarray(z_im, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(z_re, dtype=np.int64) & 0xFFFF)


def coef_word(w_re, w_im):
    """u_coef word and APB value: real part in [15:0], imaginary in [31:16]"""
    return ((np.asarray(w_im, dtype=np.int64) & 0xFFFF) << 16) | (np.asarray(w_re, dtype=np.int64) & 0xFFFF)


def coef_parts(word):
    """inverse of coef_word: signed (real, imaginary) of a 32-bit word"""
    word = np.asarray(word, dtype=np.int64)
    w_re = ((word & 0xFFFF) ^ 0x8000) - 0x8000
    w_im = (((word >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return w_re, w_im
