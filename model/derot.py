import numpy as np

from model import tables

MODE_OQPSK = 0
MODE_8PSK = 1

SYMBOLS = 96
BEATS = 48
POSITIONS = 256
OVERLAP = 64
LLR_MAX = 15
SECTOR_SCALE = 181             # 256 / sqrt(2), rounded: b0 of 8PSK is (|r_re| - |r_im|) / sqrt(2)
HALF_SQRT2_Q16 = 46341         # 65536 / sqrt(2), rounded
COS_PI8_Q16 = 60547            # 65536 cos(pi/8), rounded
SIN_PI8_Q16 = 25080            # 65536 sin(pi/8), rounded


def amplitude(iq_w):
    """decision radius A: 48 * 2^(W-9)"""
    return 48 << (iq_w - 9)


def err_shift(iq_w):
    """error gain G in bits, applied by the rotation back into the error slot"""
    return 2


def points(iq_w):
    """(A_q, A_c, A_s) = A/sqrt(2), A cos(pi/8), A sin(pi/8), rounded through 16-bit fractions"""
    a = amplitude(iq_w)
    return tuple((a * k + (1 << 15)) >> 16 for k in (HALF_SQRT2_Q16, COS_PI8_Q16, SIN_PI8_Q16))


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift > 0 else value


def sincos(phi16):
    a = tables.angle_index(phi16)
    return tables.SINCOS_COS[a], tables.SINCOS_SIN[a]


def derotate(yr, yi, c, s, iq_w):
    """y * exp(-j phi): the product with the conjugate of (c + j s)"""
    return sat(rnd(yr * c + yi * s, 14), iq_w), sat(rnd(yi * c - yr * s, 14), iq_w)


def rotate(er, ei, c, s, iq_w):
    """e * exp(+j phi) with the error gain"""
    shift = 14 - err_shift(iq_w)
    return sat(rnd(er * c - ei * s, shift), iq_w), sat(rnd(er * s + ei * c, shift), iq_w)


def llr(u, scale):
    return max(-LLR_MAX, min(LLR_MAX, rnd(u * scale, 4)))


def sector_metric(rr, ri):
    return ((abs(rr) - abs(ri)) * SECTOR_SCALE) >> 8


def slice_oqpsk(r_i, r_q, iq_w):
    a_q = points(iq_w)[0]
    d_i = a_q if r_i >= 0 else -a_q
    d_q = a_q if r_q >= 0 else -a_q
    return sat(d_i - r_i, iq_w), sat(d_q - r_q, iq_w)


def slice_8psk(rr, ri, iq_w):
    _, a_c, a_s = points(iq_w)
    if abs(rr) >= abs(ri):
        dr, di = a_c, a_s
    else:
        dr, di = a_s, a_c
    dr = dr if rr >= 0 else -dr
    di = di if ri >= 0 else -di
    return sat(dr - rr, iq_w), sat(di - ri, iq_w)


def pack_llrs(b0, b1, b2):
    return (b0 & 0x1F) | ((b1 & 0x1F) << 5) | ((b2 & 0x1F) << 10)


def swap_symbol_fields(word):
    """a soft beat with its two symbols' fields exchanged, bits 30 and 31 kept"""
    return (word & 0xC000_0000) | ((word & 0x7FFF) << 15) | ((word >> 15) & 0x7FFF)


def derot_slice(y_re, y_im, phi16, mode, llr_scale, iq_w, swap_symbols=False):
    """returns (beats: 48 uint32, err_re: 96, err_im: 96) for one block's 192 valid samples

    Each beat carries symbol 2k in [14:0] and 2k+1 in [29:15], or the reverse with swap_symbols
    (release 1.7's port order).
    """
    c, s = sincos(phi16)
    words = []
    err_re = np.zeros(SYMBOLS, dtype=np.int64)
    err_im = np.zeros(SYMBOLS, dtype=np.int64)
    for i in range(SYMBOLS):
        if mode == MODE_OQPSK:
            r_i = derotate(int(y_re[2 * i]), int(y_im[2 * i]), c, s, iq_w)[0]
            r_q = derotate(int(y_re[2 * i + 1]), int(y_im[2 * i + 1]), c, s, iq_w)[1]
            words.append(pack_llrs(llr(r_i, llr_scale), llr(r_q, llr_scale), 0))
            err_re[i], err_im[i] = slice_oqpsk(r_i, r_q, iq_w)
        else:
            rr, ri = derotate(int(y_re[2 * i]), int(y_im[2 * i]), c, s, iq_w)
            b0 = llr(sector_metric(rr, ri), llr_scale)
            words.append(pack_llrs(b0, llr(rr, llr_scale), llr(ri, llr_scale)))
            err_re[i], err_im[i] = slice_8psk(rr, ri, iq_w)
    beats = np.zeros(BEATS, dtype=np.uint32)
    for k in range(BEATS):
        low, high = words[2 * k], words[2 * k + 1]
        if swap_symbols:
            low, high = high, low
        word = low | (high << 15)
        if mode == MODE_8PSK:
            word |= 1 << 30
        if k == 0:
            word |= 1 << 31
        beats[k] = word
    return beats, err_re, err_im


def error_stream(err_re, err_im, phi16, mode, iq_w):
    """the error slot's 256 input positions: zeros, then rotated errors from position 64"""
    c, s = sincos(phi16)
    re = np.zeros(POSITIONS, dtype=np.int64)
    im = np.zeros(POSITIONS, dtype=np.int64)
    for i in range(SYMBOLS):
        n = OVERLAP + 2 * i
        if mode == MODE_OQPSK:
            re[n], im[n] = rotate(int(err_re[i]), 0, c, s, iq_w)
            re[n + 1], im[n + 1] = rotate(0, int(err_im[i]), c, s, iq_w)
        else:
            re[n], im[n] = rotate(int(err_re[i]), int(err_im[i]), c, s, iq_w)
    return re, im
