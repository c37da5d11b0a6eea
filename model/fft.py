from typing import NamedTuple

import numpy as np

from model import tables

N = 256
STAGES = 8
TWIDDLE_SHIFT = tables.TWIDDLE_BITS

# latency, one register per butterfly and two per twiddle multiplier
FILL = 255
EXTRA_LATENCY = 8 * 1 + 3 * 2
FWD_LATENCY = FILL + EXTRA_LATENCY
INV_LATENCY = FILL + EXTRA_LATENCY

ROUNDINGS = ("up", "odd", "even")


class Schedule(NamedTuple):
    """halving masks (bit k: the butterfly with delay 2^k halves) and the rounding rule"""
    fwd_halve: int
    inv_halve: int
    rounding: str = "up"


def mask(*delays):
    """halving mask with the butterflies of the given delays set"""
    value = 0
    for d in delays:
        value |= d
    return value


# halving schedule, the same at every width
FWD_HALVE = mask(128, 64, 16, 4, 1)
INV_HALVE = mask(64, 16, 4)
SCHEDULES = {w: Schedule(FWD_HALVE, INV_HALVE, "up") for w in (9, 10, 11, 12)}
# every butterfly halving, kept for comparison
ALL_HALVE = Schedule(0xFF, 0xFF, "up")


def schedule_of(iq_w, schedule=None):
    if schedule is not None:
        return schedule
    if iq_w not in SCHEDULES:
        raise ValueError(f"iq_w {iq_w} outside 9..12")
    return SCHEDULES[iq_w]


def halvings(halve_mask):
    return bin(halve_mask & 0xFF).count("1")


def fwd_shift(iq_w, schedule=None):
    """h of fft_fwd: its output is the DFT times 2^-h"""
    return halvings(schedule_of(iq_w, schedule).fwd_halve)


def inv_shift(iq_w, schedule=None):
    """h of fft_inv: its output is the sum of the inverse DFT times 2^-h"""
    return halvings(schedule_of(iq_w, schedule).inv_halve)


# stage lists, ('bf', D, second of pair) or ('tw', pass)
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
    """bit reversal of an 8-bit index (works on numpy arrays too)"""
    r = 0
    for b in range(8):
        r = r | (((i >> b) & 1) << (7 - b))
    return r


def twiddle_exponent(p, tw_pass):
    """exponent e of W_256^e at position p (0..255) for twiddle pass 0, 1 or 2"""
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
    """counts of clamped or saturated results, in all and per stage (keyed 'bf D' or 'tw p')"""

    def __init__(self):
        self.bf_clamp = 0
        self.tw_clamp = 0
        self.stage = {}
        self.peak = {}

    def add(self, name, count, peak=0):
        self.stage[name] = self.stage.get(name, 0) + count
        self.peak[name] = max(self.peak.get(name, 0), peak)


def _halve(t, iq_w, rounding):
    """halved t and the number of results clamped"""
    hi = (1 << (iq_w - 1)) - 1
    if rounding == "odd":
        return (t >> 1) | (t & 1), 0
    if rounding == "up":
        h = (t + 1) >> 1
    elif rounding == "even":
        h = (t + ((t >> 1) & 1)) >> 1
    else:
        raise ValueError(f"rounding {rounding!r}")
    return np.minimum(h, hi), int(np.count_nonzero(h > hi))


def _keep(t, iq_w):
    s = _sat(t, iq_w)
    return s, int(np.count_nonzero(s != t))


def _butterfly(re, im, d, second, inverse, iq_w, halve, rounding, stats):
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
    clamped = 0
    peak = 0
    for dest, index, t in ((out_re, top, sum_re), (out_im, top, sum_im),
                           (out_re, bot, dif_re), (out_im, bot, dif_im)):
        value, count = _halve(t, iq_w, rounding) if halve else _keep(t, iq_w)
        dest[index] = value
        clamped += count
        peak = max(peak, int(np.abs(t).max()) >> (1 if halve else 0))
    if stats is not None:
        stats.bf_clamp += clamped
        stats.add(f"bf {d}", clamped, peak)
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
        clamped = int(np.count_nonzero(out_re != pr) + np.count_nonzero(out_im != pi))
        stats.tw_clamp += clamped
        stats.add(f"tw {tw_pass}", clamped, int(max(np.abs(pr).max(), np.abs(pi).max())))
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


def _run(stages, inverse, re, im, iq_w, stats, schedule):
    re, im = _check_input(re, im, iq_w)
    sched = schedule_of(iq_w, schedule)
    if sched.rounding not in ROUNDINGS:
        raise ValueError(f"rounding {sched.rounding!r}")
    halve_mask = sched.inv_halve if inverse else sched.fwd_halve
    for stage in stages:
        if stage[0] == "bf":
            halve = bool(halve_mask & stage[1])
            re, im = _butterfly(re, im, stage[1], stage[2], inverse, iq_w, halve, sched.rounding,
                                stats)
        else:
            re, im = _twiddle(re, im, stage[1], inverse, iq_w, stats)
    return re, im


def fft_fwd(re, im, iq_w, stats=None, schedule=None):
    """forward transform: natural order in, output positions out (bin bitrev8(p) at p)"""
    return _run(FWD_STAGES, False, re, im, iq_w, stats, schedule)


def fft_inv(re, im, iq_w, stats=None, schedule=None):
    """inverse transform: positions in (bin bitrev8(p) at p), natural order out"""
    return _run(INV_STAGES, True, re, im, iq_w, stats, schedule)


class Transforms:
    """fft_fwd and fft_inv bound to one schedule, with the counts of every call in .stats"""

    def __init__(self, schedule=None):
        self.schedule = schedule
        self.fwd_stats = Stats()
        self.inv_stats = Stats()
        self.fwd_calls = 0
        self.inv_calls = 0

    def fft_fwd(self, re, im, iq_w):
        self.fwd_calls += 1
        return fft_fwd(re, im, iq_w, self.fwd_stats, self.schedule)

    def fft_inv(self, re, im, iq_w):
        self.inv_calls += 1
        return fft_inv(re, im, iq_w, self.inv_stats, self.schedule)
