"""Bit-exact model of the lane's two 256-point transforms, fft_fwd and fft_inv.

Both are radix-2^2 single-path delay feedback pipelines. An SDF stage with delay D pairs
positions m and m + D inside every group of 2D positions and writes its results back to the
same positions, so the streaming hardware computes exactly the in-place algorithm below,
stage by stage, with the same integers. The specification's section on the transforms gives
the structure, the scaling and the latencies.

Arithmetic of one butterfly (a at position m, b at m + D, W = iq_w):
  sum  = (a + b + 1) >>> 1
  diff = sat_W((a - b + 1) >>> 1)
computed exactly (the RTL uses W + 1 bits). An addition cannot leave W bits. A subtraction
can, in one case only (a = 2^(W-1) - 1 and b = -2^(W-1) give 2^(W-1)), and is clamped there.
The trivial factor of the second butterfly of each radix-2^2 pair is folded into the add and
subtract: the forward transform takes -j b in place of b, the inverse multiplies the
difference by +j before the shift. Neither ever negates a W-bit value on its own.

Twiddle stages (Q14 from model/tables.py):
  forward, W^e = C - jS: re = sat_W(rnd(xr C + xi S, 14)), im = sat_W(rnd(xi C - xr S, 14))
  inverse, conj:         re = sat_W(rnd(xr C - xi S, 14)), im = sat_W(rnd(xi C + xr S, 14))

All arrays are numpy int64 of shape (256,). fft_fwd takes natural order and returns the
output positions (position p holds bin bitrev8(p)); fft_inv takes positions in that same
bit-reversed order and returns natural order.
"""
import numpy as np

from model import tables

N = 256
TWIDDLE_SHIFT = tables.TWIDDLE_BITS

# Cycles from an element at a unit's input to the same position at its output: 255 of delay
# lines, one output register for each of the eight butterflies and two for each of the three
# twiddle multipliers. The same for both transforms.
FILL = 255
EXTRA_LATENCY = 8 * 1 + 3 * 2
FWD_LATENCY = FILL + EXTRA_LATENCY
INV_LATENCY = FILL + EXTRA_LATENCY

# Stage list: ('bf', D, second-of-pair) or ('tw', pass). A pass p (0, 1, 2) covers spans of
# 256 >> 2p positions; its twiddle exponent at position q of a span is
# n * (k1 + 2 k2) * 4^p with n = q mod (span / 4), k1 = bit (span / 2), k2 = bit (span / 4).
FWD_STAGES = (
    ("bf", 128, False), ("bf", 64, True), ("tw", 0),
    ("bf", 32, False), ("bf", 16, True), ("tw", 1),
    ("bf", 8, False), ("bf", 4, True), ("tw", 2),
    ("bf", 2, False), ("bf", 1, True),
)
INV_STAGES = (
    ("bf", 1, True), ("bf", 2, False), ("tw", 2),
    ("bf", 4, True), ("bf", 8, False), ("tw", 1),
    ("bf", 16, True), ("bf", 32, False), ("tw", 0),
    ("bf", 64, True), ("bf", 128, False),
)

_TW_COS = np.array(tables.TWIDDLE_COS, dtype=np.int64)
_TW_SIN = np.array(tables.TWIDDLE_SIN, dtype=np.int64)


def bitrev8(i):
    """Bit reversal of an 8-bit index (works on numpy arrays too)."""
    r = 0
    for b in range(8):
        r = r | (((i >> b) & 1) << (7 - b))
    return r


def twiddle_exponent(p, tw_pass):
    """Exponent e of W_256^e at position p (0..255) for twiddle pass 0, 1 or 2."""
    span = N >> (2 * tw_pass)
    q = p % span
    quarter = span // 4
    n = q % quarter
    k1 = (q // (2 * quarter)) & 1
    k2 = (q // quarter) & 1
    return n * (k1 + 2 * k2) * (4 ** tw_pass)


def _sat(x, bits):
    hi = (1 << (bits - 1)) - 1
    lo = -(1 << (bits - 1))
    return np.clip(x, lo, hi)


def _rnd(x, shift):
    return (x + (1 << (shift - 1))) >> shift


class Stats:
    """Counts of clamped results, so that tests can prove a case reached the clamps."""

    def __init__(self):
        self.bf_clamp = 0
        self.tw_clamp = 0


def _halve(t, iq_w, stats):
    """(t + 1) >>> 1, clamped to the top of W bits (reached only by a difference)."""
    h = (t + 1) >> 1
    hi = (1 << (iq_w - 1)) - 1
    if stats is not None:
        stats.bf_clamp += int(np.count_nonzero(h > hi))
    return np.minimum(h, hi)


def _butterfly(re, im, d, second, inverse, iq_w, stats):
    p = np.arange(N)
    top = p[(p & d) == 0]
    bot = top + d
    ar, ai = re[top], im[top]
    br, bi = re[bot], im[bot]
    # the trivial factor belongs to the pairs whose b sits in the last quarter of a 4D group
    if second:
        jsel = (bot & (2 * d)) != 0
    else:
        jsel = np.zeros(top.shape, dtype=bool)

    if not inverse:
        # forward: a + (-j b) and a - (-j b) on the selected pairs
        sum_re = np.where(jsel, ar + bi, ar + br)
        sum_im = np.where(jsel, ai - br, ai + bi)
        dif_re = np.where(jsel, ar - bi, ar - br)
        dif_im = np.where(jsel, ai + br, ai - bi)
    else:
        # inverse: a + b and j (a - b) on the selected pairs
        sum_re = ar + br
        sum_im = ai + bi
        dif_re = np.where(jsel, bi - ai, ar - br)
        dif_im = np.where(jsel, ar - br, ai - bi)

    out_re = re.copy()
    out_im = im.copy()
    out_re[top] = _halve(sum_re, iq_w, stats)
    out_im[top] = _halve(sum_im, iq_w, stats)
    out_re[bot] = _halve(dif_re, iq_w, stats)
    out_im[bot] = _halve(dif_im, iq_w, stats)
    return out_re, out_im


def _twiddle(re, im, tw_pass, inverse, iq_w, stats):
    e = twiddle_exponent(np.arange(N), tw_pass)
    c = _TW_COS[e]
    s = _TW_SIN[e]
    if not inverse:
        pr = _rnd(re * c + im * s, TWIDDLE_SHIFT)
        pi = _rnd(im * c - re * s, TWIDDLE_SHIFT)
    else:
        pr = _rnd(re * c - im * s, TWIDDLE_SHIFT)
        pi = _rnd(im * c + re * s, TWIDDLE_SHIFT)
    out_re = _sat(pr, iq_w)
    out_im = _sat(pi, iq_w)
    if stats is not None:
        stats.tw_clamp += int(np.count_nonzero(out_re != pr) + np.count_nonzero(out_im != pi))
    return out_re, out_im


def _check_input(re, im, iq_w):
    if not 9 <= iq_w <= 12:
        raise ValueError(f"iq_w {iq_w} outside 9..12")
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    if re.shape != (N,) or im.shape != (N,):
        raise ValueError("a block is 256 complex samples")
    hi = (1 << (iq_w - 1)) - 1
    lo = -(1 << (iq_w - 1))
    if re.min() < lo or re.max() > hi or im.min() < lo or im.max() > hi:
        raise ValueError(f"input outside {iq_w}-bit range")
    return re.copy(), im.copy()


def _run(stages, inverse, re, im, iq_w, stats):
    re, im = _check_input(re, im, iq_w)
    for stage in stages:
        if stage[0] == "bf":
            re, im = _butterfly(re, im, stage[1], stage[2], inverse, iq_w, stats)
        else:
            re, im = _twiddle(re, im, stage[1], inverse, iq_w, stats)
    return re, im


def fft_fwd(re, im, iq_w, stats=None):
    """Forward transform: natural order in, output positions out (bin bitrev8(p) at p).

    Equals the DFT divided by 256, up to rounding and the clamps."""
    return _run(FWD_STAGES, False, re, im, iq_w, stats)


def fft_inv(re, im, iq_w, stats=None):
    """Inverse transform: positions in (bin bitrev8(p) at p), natural order out.

    Equals numpy's ifft (the sum divided by 256), up to rounding and the clamps."""
    return _run(INV_STAGES, True, re, im, iq_w, stats)
