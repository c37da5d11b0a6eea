"""Precision, convergence and implementation-loss studies that fix the lane's numeric constants."""
import argparse
import math
import os
import time
from typing import NamedTuple

import numpy as np

from model import fft, lane, reference, seed, signal

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build", "model")
MODES = (signal.MODE_OQPSK, signal.MODE_8PSK)
NAMES = {signal.MODE_OQPSK: "OQPSK", signal.MODE_8PSK: "8PSK"}
WIDTHS = (9, 10, 11, 12)
ES_N0 = {signal.MODE_OQPSK: (4.0, 7.0, 10.0), signal.MODE_8PSK: (10.0, 13.0, 16.0)}
CONVERGENCE_ES_N0 = {signal.MODE_OQPSK: 10.0, signal.MODE_8PSK: 16.0}
LLR_ES_N0 = {signal.MODE_OQPSK: 5.0, signal.MODE_8PSK: 12.0}
PHASE = {signal.MODE_OQPSK: 0.7, signal.MODE_8PSK: 0.3}
FREQ = 2e-5                       # cycles per sample: 1.4 degrees from block to block
TAU_ERROR = 0.3                   # header tau minus the true timing offset, samples
LOSS_TAU = 6.0
LEVELS_DB = (-6.0, -10.0, -14.0)  # input level, complex RMS against 127


class Design(NamedTuple):
    name: str
    schedule: object              # fft.Schedule, or None for fft.SCHEDULES
    amplitude: dict
    err_shift: dict
    mu: dict
    llr_scale: dict

    def sched(self, iq_w):
        return fft.schedule_of(iq_w, self.schedule)


CHOSEN = Design("chosen", None, seed.AMPLITUDE, lane.ERR_SHIFT, lane.DEFAULT_MU,
                lane.DEFAULT_LLR_SCALE)
ALL_HALVING = Design("all halving", fft.ALL_HALVE, {9: 4, 10: 8, 11: 16, 12: 32},
                     {w: 8 for w in WIDTHS}, {9: 0, 10: 0, 11: 1, 12: 3},
                     {9: 24, 10: 16, 11: 16, 12: 12})


def with_rounding(design, rounding):
    masks = fft.SCHEDULES[9]
    return design._replace(name=f"{design.name}, {rounding}",
                           schedule=fft.Schedule(masks.fwd_halve, masks.inv_halve, rounding))


# units and runs

class ScaledFloatUnits(reference.FloatUnits):
    """the floating-point units with the transforms' gains of a schedule"""

    def __init__(self, iq_w, schedule, amplitude, err_shift):
        super().__init__(iq_w, amplitude=amplitude, err_shift=err_shift)
        self.fwd_gain = 2.0 ** -fft.fwd_shift(iq_w, schedule)
        self.inv_gain = 2.0 ** -fft.inv_shift(iq_w, schedule)

    def fwd(self, re, im):
        spectrum = np.fft.fft(np.asarray(re) + 1j * np.asarray(im)) * self.fwd_gain
        out = spectrum[reference._BITREV]
        return out.real, out.imag

    def inv(self, re, im):
        spectrum = np.zeros(fft.N, dtype=complex)
        spectrum[reference._BITREV] = np.asarray(re) + 1j * np.asarray(im)
        out = np.fft.ifft(spectrum) * (fft.N * self.inv_gain)
        return out.real, out.imag


class ProbeUnits(lane.FixedUnits):
    """the bit-exact units, recording the largest part and the clamps at every stage"""

    def __init__(self, iq_w, schedule, amplitude, err_shift):
        super().__init__(iq_w, amplitude=amplitude, err_shift=err_shift)
        self.schedule = schedule
        self.peak = {}
        self.clamps = {}
        self._error_slot = False

    def _note(self, name, peak, clamps=0):
        self.peak[name] = max(self.peak.get(name, 0), int(peak))
        self.clamps[name] = self.clamps.get(name, 0) + int(clamps)

    def _stages(self, prefix, stats):
        for name, value in stats.peak.items():
            self._note(f"{prefix} {name}", value, stats.stage[name])

    def fwd(self, re, im):
        stats = fft.Stats()
        out = fft.fft_fwd(re, im, self.iq_w, stats, self.schedule)
        self._stages("E" if self._error_slot else "X", stats)
        self._error_slot = not self._error_slot
        return out

    def perbin(self, x_re, x_im, tau, coef_re, coef_im):
        y_re, y_im, z_re, z_im = super().perbin(x_re, x_im, tau, coef_re, coef_im)
        m = self.perbin_model
        w_re = np.asarray(coef_re, dtype=np.int64)[m.BINS]
        w_im = np.asarray(coef_im, dtype=np.int64)[m.BINS]
        full_re = m.rnd(z_re * w_re - z_im * w_im, m.COEF_FRAC)
        full_im = m.rnd(z_re * w_im + z_im * w_re, m.COEF_FRAC)
        self._note("Y", max(np.abs(full_re).max(), np.abs(full_im).max()),
                   np.count_nonzero(full_re != y_re) + np.count_nonzero(full_im != y_im))
        return y_re, y_im, z_re, z_im

    def inv(self, re, im):
        stats = fft.Stats()
        out_re, out_im = fft.fft_inv(re, im, self.iq_w, stats, self.schedule)
        self._stages("I", stats)
        self._note("y", max(np.abs(out_re[64:]).max(), np.abs(out_im[64:]).max()))
        return out_re, out_im

    def error_stream(self, err_re, err_im, phi, mode):
        re, im = super().error_stream(err_re, err_im, phi, mode)
        top = (1 << (self.iq_w - 1)) - 1
        self._note("e", max(np.abs(re).max(), np.abs(im).max()),
                   np.count_nonzero(np.abs(re) >= top) + np.count_nonzero(np.abs(im) >= top))
        return re, im

    def headroom(self):
        """dB from the largest part to full scale, and the clamps, per stage"""
        full = 1 << (self.iq_w - 1)
        return {name: (20.0 * math.log10(full / max(peak, 1)), self.clamps.get(name, 0))
                for name, peak in self.peak.items()}


def stream(mode, n_blocks, es_n0, tau, rng_seed, channel=signal.DISPERSIVE, level_db=-10.0):
    return signal.make_stream(mode, n_blocks, es_n0_db=es_n0, tau=tau, tau_error=TAU_ERROR,
                              channel=channel, phase=PHASE[mode], freq=FREQ, seed=rng_seed,
                              level=127.0 * 10.0 ** (level_db / 20.0))


def seed_of(design, iq_w, a=None, level=signal.DEFAULT_LEVEL, delay=seed.SEED_DELAY):
    a = design.amplitude[iq_w] if a is None else a
    return seed.seed(iq_w, a, level=level, delay=delay, schedule=design.sched(iq_w))


def fixed_units(design, iq_w, a=None, g=None, probe=False):
    a = design.amplitude[iq_w] if a is None else a
    g = design.err_shift[iq_w] if g is None else g
    if probe:
        return ProbeUnits(iq_w, design.sched(iq_w), a, g)
    transforms = fft.Transforms(design.sched(iq_w))
    return lane.FixedUnits(iq_w, amplitude=a, err_shift=g, fft=transforms)


def run_fixed(st, iq_w, design=CHOSEN, a=None, g=None, mu=None, coefs=None, adapt=True,
              probe=False, **kw):
    a = design.amplitude[iq_w] if a is None else a
    mu = design.mu[iq_w] if mu is None else mu
    coefs = seed_of(design, iq_w, a) if coefs is None else coefs
    units = fixed_units(design, iq_w, a, g, probe)
    return lane.run(st.beats, iq_w=iq_w, mode=st.mode, coefs=coefs, adapt=adapt, mu=mu,
                    llr_scale=design.llr_scale[iq_w], units=units, **kw)


def run_float(st, iq_w, design=CHOSEN, a=None, g=None, mu=None, coefs=None, adapt=True, **kw):
    a = design.amplitude[iq_w] if a is None else a
    g = design.err_shift[iq_w] if g is None else g
    mu = design.mu[iq_w] if mu is None else mu
    coefs = seed_of(design, iq_w, a) if coefs is None else coefs
    units = ScaledFloatUnits(iq_w, design.sched(iq_w), a, g)
    return lane.run(st.beats, iq_w=iq_w, mode=st.mode, coefs=coefs, adapt=adapt, mu=mu,
                    llr_scale=design.llr_scale[iq_w], units=units, **kw)


# measures

def point_power(mode, a, exact):
    """power of the slicer's decision points"""
    if exact:
        return float(a) ** 2
    if mode == signal.MODE_OQPSK:
        return 2.0 * seed.oqpsk_amplitude(a) ** 2
    return (math.floor(a * math.cos(math.pi / 8) + 0.5) ** 2
            + math.floor(a * math.sin(math.pi / 8) + 0.5) ** 2)


def block_mer(run_lane, mode, a):
    exact = run_lane.units.exact
    power = point_power(mode, a, not exact)
    out = []
    for b in run_lane.blocks:
        e = np.asarray(b["err_re"], float) ** 2 + np.asarray(b["err_im"], float) ** 2
        out.append(10.0 * math.log10(power / max(np.mean(e), 1e-12)))
    return np.array(out)


def mer(run_lane, mode, a, first):
    exact = run_lane.units.exact
    power = point_power(mode, a, not exact)
    e = np.concatenate([np.asarray(b["err_re"], float) ** 2 + np.asarray(b["err_im"], float) ** 2
                        for b in run_lane.blocks[first:]])
    return 10.0 * math.log10(power / max(np.mean(e), 1e-12))


_GRAY_INV = np.zeros(8, dtype=np.int64)
for _m in range(8):
    _GRAY_INV[signal.gray8(_m)] = _m


def truth_index(st):
    if st.mode == signal.MODE_OQPSK:
        return (st.bits[:, 0] | (st.bits[:, 1] << 1)).astype(np.int64)
    return np.mod(np.floor(np.angle(st.symbols) / (math.pi / 4)), 8).astype(np.int64)


def llr_array(run_lane, first):
    return np.concatenate([np.asarray(run_lane.units.llrs(b["soft"]), float)
                           for b in run_lane.blocks[first:]])


def rotations(mode):
    """symbol rotations the carrier estimate cannot tell apart: 0/180 (OQPSK), 45 degrees (8PSK)"""
    return (0, 1) if mode == signal.MODE_OQPSK else tuple(range(8))


def rotate_truth(index, mode, r):
    if mode == signal.MODE_OQPSK:
        return index ^ 3 if r else index
    return (index + r) % 8


def hard_decisions(run_lane, mode, first):
    llrs = llr_array(run_lane, first)
    bits = (llrs < 0).astype(np.int64)
    if mode == signal.MODE_OQPSK:
        return bits[:, 0] | (bits[:, 1] << 1)
    return _GRAY_INV[bits[:, 0] | (bits[:, 1] << 1) | (bits[:, 2] << 2)]


def ser_detail(run_lane, st, first, offsets=range(-20, 21)):
    """(SER, blocks with a phase slip, symbol offset) of the hard decisions from the LLRs"""
    hard = hard_decisions(run_lane, st.mode, first)
    truth_all = truth_index(st)
    base = st.first + first * signal.SYMBOLS_PER_BLOCK
    n = len(hard)
    best = None
    for off in offsets:
        lo = base + off
        if lo < 0 or lo + n > len(truth_all):
            continue
        truth = truth_all[lo:lo + n]
        for r in rotations(st.mode):
            count = int(np.sum(hard != rotate_truth(truth, st.mode, r)))
            if best is None or count < best[0]:
                best = (count, off, r)
    _, off, r_run = best
    truth = truth_all[base + off:base + off + n]
    errors = 0
    slips = 0
    per = signal.SYMBOLS_PER_BLOCK
    for b in range(n // per):
        part = slice(b * per, (b + 1) * per)
        counts = {r: int(np.sum(hard[part] != rotate_truth(truth[part], st.mode, r)))
                  for r in rotations(st.mode)}
        r_block = min(counts, key=counts.get)
        if counts[r_block] < counts[r_run]:
            slips += 1
        errors += counts[r_block]
    return errors / float(n), slips, off


def ser(run_lane, st, first):
    return ser_detail(run_lane, st, first)[0]


def mutual_information(llrs, bits):
    """empirical I(bit; LLR value) in bits, from the joint histogram of integer LLRs"""
    values = np.asarray(llrs, dtype=np.int64) + 15
    joint = np.zeros((2, 31))
    np.add.at(joint, (np.asarray(bits, dtype=np.int64), values), 1.0)
    joint /= joint.sum()
    pb = joint.sum(axis=1, keepdims=True)
    pl = joint.sum(axis=0, keepdims=True)
    mask = joint > 0
    return float(np.sum(joint[mask] * np.log2(joint[mask] / (pb @ pl)[mask])))


def first_within(curve, final, margin, window=5):
    smooth = np.convolve(curve, np.ones(window) / window, mode="valid")
    hits = np.nonzero(smooth >= final - margin)[0]
    return int(hits[0]) if len(hits) else None


def fmt_loss(value):
    if value is None:
        return "n/a"
    if value == math.inf:
        return ">3"
    return f"{value:.2f}"


# precision

NOISE_FREE_CASES = ((1, 5.0), (2, -9.3), (3, 12.7))   # (rng seed, tau) of three streams


def noise_free_mer(design, iq_w, mode, level_db=-10.0, blocks=10, stats=False):
    """MER over three noise-free streams on the flat channel, seed for the input level, no adaptation"""
    level = 127.0 * 10.0 ** (level_db / 20.0)
    a = design.amplitude[iq_w]
    power = []
    clamps = [0, 0]
    for rng_seed, tau in NOISE_FREE_CASES:
        st = signal.make_stream(mode, blocks, es_n0_db=None, tau=tau, phase=PHASE[mode] + rng_seed,
                                seed=rng_seed, level=level)
        units = fixed_units(design, iq_w)
        run = lane.run(st.beats, iq_w=iq_w, mode=mode, coefs=seed_of(design, iq_w, level=level),
                       adapt=False, units=units)
        power.append(np.mean(np.concatenate(
            [np.asarray(b["err_re"], float) ** 2 + np.asarray(b["err_im"], float) ** 2
             for b in run.blocks])))
        tr = units.fft
        clamps[0] += tr.fwd_stats.bf_clamp + tr.fwd_stats.tw_clamp
        clamps[1] += tr.inv_stats.bf_clamp + tr.inv_stats.tw_clamp
    value = 10.0 * math.log10(point_power(mode, a, False) / np.mean(power))
    return (value, clamps) if stats else value


def noise_free(log):
    designs = (CHOSEN, ALL_HALVING, with_rounding(CHOSEN, "odd"), with_rounding(CHOSEN, "even"))
    rows = {}
    for design in designs:
        for w in WIDTHS:
            rows[(design.name, w)] = [noise_free_mer(design, w, mode) for mode in MODES]
    floats = []
    for mode in MODES:
        st = signal.make_stream(mode, 10, es_n0_db=None, tau=5.0, phase=PHASE[mode] + 1, seed=1)
        floats.append(mer(run_float(st, 9, adapt=False), mode, CHOSEN.amplitude[9], 0))
    log("  (OQPSK / 8PSK MER in dB; seed, flat channel, three streams of 10 blocks)")
    log("  design               " + "".join(f"   IQ_W {w:2d}  " for w in WIDTHS))
    for design in designs:
        values = [rows[(design.name, w)] for w in WIDTHS]
        log(f"  {design.name:20s} " + "".join(f"  {v[0]:4.1f} / {v[1]:4.1f}" for v in values))
    log(f"  floating point        {floats[0]:4.1f} / {floats[1]:4.1f}")
    return rows


def level_robustness(log):
    """noise-free MER and clamps against the input level, seed made for the level"""
    rows = {}
    for design in (CHOSEN, ALL_HALVING):
        for w in (9, 10):
            parts = []
            for level_db in LEVELS_DB:
                try:
                    values = [noise_free_mer(design, w, mode, level_db, stats=True)
                              for mode in MODES]
                except ValueError:
                    # the seed for this level exceeds the Q11 coefficients
                    rows[(design.name, w, level_db)] = None
                    parts.append(f"{-level_db:.0f} dB under: seed beyond the coefficient range")
                    continue
                rows[(design.name, w, level_db)] = values
                parts.append(f"{-level_db:.0f} dB under: {values[0][0]:4.1f} / {values[1][0]:4.1f}"
                             f" (clamps fwd {values[0][1][0] + values[1][1][0]},"
                             f" inv {values[0][1][1] + values[1][1][1]})")
            log(f"  {design.name:12s} IQ_W {w:2d}: " + "; ".join(parts))
    return rows


HEADROOM_CASES = (
    ("OQPSK 4 dB, trained", signal.MODE_OQPSK, 4.0, -10.0, True),
    ("8PSK 10 dB, trained", signal.MODE_8PSK, 10.0, -10.0, True),
    ("OQPSK 4 dB, 6 dB under FS, seed", signal.MODE_OQPSK, 4.0, -6.0, False),
    ("8PSK 10 dB, 6 dB under FS, seed", signal.MODE_8PSK, 10.0, -6.0, False),
    ("8PSK 16 dB, 14 dB under FS, seed", signal.MODE_8PSK, 16.0, -14.0, False),
)


def headroom(n_blocks, log, iq_w=9):
    """worst headroom in dB per part of the lane on the dispersive channel, negative where clamped"""
    groups = (("fwd data", "X "), ("fwd error", "E "), ("error stream", "e"), ("per-bin Y", "Y"),
              ("inverse", "I "), ("output", "y"))
    rows = {}
    for name, mode, es, level_db, from_trained in HEADROOM_CASES:
        st = stream(mode, n_blocks, es, -12.5, 5, level_db=level_db)
        coefs = trained(CHOSEN, mode, iq_w, 60) if from_trained else None
        run = run_fixed(st, iq_w, coefs=coefs, probe=True)
        h = run.units.headroom()
        parts = []
        for label, prefix in groups:
            keys = [k for k in h if k.startswith(prefix)]
            worst = min(keys, key=lambda k: h[k][0])
            clamps = sum(h[k][1] for k in keys)
            rows[(name, label)] = (h[worst][0], worst, clamps)
            where = f" at {worst[2:]}" if len(worst) > 2 else ""
            parts.append(f"{label} {h[worst][0]:+.1f}{where} ({clamps})")
        log(f"  {name:33s} " + ", ".join(parts))
    return rows


# adaptation

def trained(design, mode, iq_w, n_blocks):
    """coefficients of the reference after n_blocks at Es/N0 30 dB, rounded to Q11"""
    st = stream(mode, n_blocks, 30.0, LOSS_TAU, rng_seed=3)
    ref = run_float(st, iq_w, design)
    return (np.floor(np.asarray(ref.coef_re) + 0.5).astype(np.int64),
            np.floor(np.asarray(ref.coef_im) + 0.5).astype(np.int64))


def error_gain(n_blocks, log):
    """convergence against ERR_SHIFT and mu: 8PSK, Es/N0 16 dB, tau -12.5, from the seed"""
    rows = {}
    mode = signal.MODE_8PSK
    st = stream(mode, n_blocks, CONVERGENCE_ES_N0[mode], -12.5, rng_seed=11)
    for w in (9, 12):
        g0, mu0 = CHOSEN.err_shift[w], CHOSEN.mu[w]
        parts = []
        for g, mu in ((g0 - 2, mu0 - 2), (g0 - 1, mu0 - 1), (g0, mu0), (g0 + 1, mu0 + 1),
                      (g0 + 2, mu0 + 2), (g0, mu0 - 1), (g0, mu0 + 1)):
            curve = block_mer(run_fixed(st, w, g=g, mu=mu), mode, CHOSEN.amplitude[w])
            final = float(np.mean(curve[-20:]))
            reach = first_within(curve, final, 1.0)
            rows[(w, g, mu)] = (final, reach)
            parts.append(f"G {g} mu {mu:2d}: {final:4.1f} dB from block {reach}")
        log(f"  IQ_W {w}: " + "; ".join(parts))
    return rows


def convergence(n_blocks, log):
    """MER per block from the seed, per mode and tau; returns the curves for the figure"""
    runs = (("float", 9, CHOSEN, True), ("IQ_W 9", 9, CHOSEN, False),
            ("IQ_W 10", 10, CHOSEN, False), ("IQ_W 12", 12, CHOSEN, False),
            ("IQ_W 9, all halving", 9, ALL_HALVING, False))
    curves = {}
    for mode in MODES:
        for tau in (-12.5, 9.25):
            st = stream(mode, n_blocks, CONVERGENCE_ES_N0[mode], tau, rng_seed=11)
            entry = {}
            band = np.abs(seed.seed_spectrum(9)) > 0.1 * np.abs(seed.seed_spectrum(9)).max()
            for name, w, design, is_float in runs:
                run = (run_float if is_float else run_fixed)(st, w, design, keep_coefs=True)
                entry[name] = block_mer(run, mode, design.amplitude[w])
                entry["coef " + name] = settling(run, band)
            curves[(mode, tau)] = entry
            tail = slice(n_blocks - 20, n_blocks)
            parts = []
            for name, _, _, _ in runs:
                final_mer = float(np.mean(entry[name][tail]))
                reach = first_within(entry[name], final_mer, 1.0)
                parts.append(f"{name} {final_mer:5.1f} dB ({reach})")
            log(f"  {NAMES[mode]:5s} tau {tau:+6.2f}: start {np.mean(entry['float'][:3]):.1f} dB; "
                + "; ".join(parts))
    for level_db in (-6.0, -14.0):
        parts = []
        for mode in MODES:
            st = stream(mode, n_blocks, CONVERGENCE_ES_N0[mode], -12.5, rng_seed=11,
                        level_db=level_db)
            curve = block_mer(run_fixed(st, 9), mode, CHOSEN.amplitude[9])
            final_mer = float(np.mean(curve[-20:]))
            parts.append(f"{NAMES[mode]} start {np.mean(curve[:3]):.1f} dB, {final_mer:.1f} dB"
                         f" ({first_within(curve, final_mer, 1.0)})")
        log(f"  IQ_W 9, tau -12.50, input {-level_db:.0f} dB under full scale (seed for 10 dB): "
            + "; ".join(parts))
    return curves


def coef_error(coef, target, band):
    """in-band distance of coef from target, relative, after the best common phase"""
    c = np.asarray(coef)[band]
    t = np.asarray(target)[band]
    turn = np.vdot(c, t)
    turn = turn / abs(turn) if abs(turn) > 0 else 1.0
    return float(np.linalg.norm(c * turn - t) / np.linalg.norm(t))


def settling(run_lane, band):
    """coefficient error of each block against the run's own mean of its last 20 blocks"""
    final = np.mean([b["coef"] for b in run_lane.blocks[-20:]], axis=0)
    return np.array([coef_error(b["coef"], final, band) for b in run_lane.blocks])


def llr_scale(warm, measure, log):
    """mutual information of the LLRs against the scale, at one operating point per mode"""
    scales = np.array([1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32])
    result = {}
    chosen = {}
    for w in WIDTHS:
        for mode in MODES:
            st = stream(mode, warm + measure, LLR_ES_N0[mode], LOSS_TAU, rng_seed=5)
            fx = run_fixed(st, w, coefs=trained(CHOSEN, mode, w, 60), keep_samples=True)
            units = fx.units
            truth = truth_index(st)
            _, _, off = ser_detail(fx, st, warm)
            start = st.first + warm * signal.SYMBOLS_PER_BLOCK + off
            values = []
            for scale in scales:
                llrs = []
                for b in fx.blocks[warm:]:
                    soft, _, _ = units.slice(b["y_re"], b["y_im"], b["phi"], mode, int(scale))
                    llrs.append(lane.soft_to_llrs(soft))
                llrs = np.concatenate(llrs)
                values.append(bitwise_mi(llrs, truth[start:start + len(llrs)], mode))
            result[(mode, w)] = np.array(values)
        best = [scales[int(np.argmax(result[(m, w)]))] for m in MODES]
        chosen[w] = int(scales[int(np.argmax(sum(result[(m, w)] / result[(m, w)].max()
                                                     for m in MODES)))])
        default = CHOSEN.llr_scale[w]
        at_default = [result[(m, w)][int(np.argmin(np.abs(scales - default)))] for m in MODES]
        log(f"  IQ_W {w}: " + "; ".join(
            f"{NAMES[m]} at {LLR_ES_N0[m]:.0f} dB best scale {b} (MI {result[(m, w)].max():.3f}"
            f" bit/bit, at {default}: {d:.3f})" for m, b, d in zip(MODES, best, at_default))
            + f"; best for both {chosen[w]}")
    return scales, result, chosen


def bitwise_mi(llrs, truth, mode):
    """mean mutual information per coded bit, best over the carrier's rotations"""
    best = 0.0
    for r in rotations(mode):
        idx = rotate_truth(truth, mode, r)
        if mode == signal.MODE_OQPSK:
            bits = [(idx >> 0) & 1, (idx >> 1) & 1]
        else:
            label = np.array([signal.gray8(int(m)) for m in range(8)])[idx]
            bits = [(label >> 0) & 1, (label >> 1) & 1, (label >> 2) & 1]
        mi = np.mean([mutual_information(llrs[:, b], bits[b]) for b in range(len(bits))])
        best = max(best, mi)
    return best


# loss

def ser_loss(grid, ref_ser, es, fixed_ser):
    """Es/N0 minus the Es/N0 at which the reference's SER equals fixed_ser (log interpolation)"""
    if fixed_ser <= 0.0:
        return None
    logs = np.log10(np.maximum(ref_ser, 1e-6))
    target = math.log10(fixed_ser)
    if target >= logs[0]:
        return math.inf
    if target <= logs[-1]:
        return None
    for i in range(len(grid) - 1):
        if logs[i] >= target >= logs[i + 1] and logs[i] != logs[i + 1]:
            frac = (logs[i] - target) / (logs[i] - logs[i + 1])
            return es - (grid[i] + frac * (grid[i + 1] - grid[i]))
    return None


LOSS_RUNS = tuple((CHOSEN, w) for w in WIDTHS) + ((ALL_HALVING, 9), (ALL_HALVING, 10))


def loss(warm, measure, log):
    """SER and MER, bit-exact against the reference, both from trained coefficients"""
    n_blocks = warm + measure
    table = {}
    curves = {}
    for mode in MODES:
        grid = np.arange(ES_N0[mode][0] - 3.0, ES_N0[mode][-1] + 0.01, 1.0)
        for design, w in LOSS_RUNS:
            coefs = trained(design, mode, w, 150 if warm > 30 else 60)
            ref_curve = []
            for es in grid:
                st = stream(mode, n_blocks, es, LOSS_TAU, rng_seed=100 + int(es * 10))
                ref_curve.append(ser(run_float(st, w, design, coefs=coefs), st, warm))
            curves[(mode, design.name, w)] = (grid, np.array(ref_curve))
            for es in ES_N0[mode]:
                st = stream(mode, n_blocks, es, LOSS_TAU, rng_seed=100 + int(es * 10))
                fx = run_fixed(st, w, design, coefs=coefs)
                ref = run_float(st, w, design, coefs=coefs)
                ser_fx, slips_fx, _ = ser_detail(fx, st, warm)
                ser_fl, slips_fl, _ = ser_detail(ref, st, warm)
                a = design.amplitude[w]
                table[(mode, design.name, w, es)] = dict(
                    ser_fixed=ser_fx, ser_float=ser_fl, slips=(slips_fx, slips_fl),
                    mer_fixed=mer(fx, mode, a, warm), mer_float=mer(ref, mode, a, warm),
                    loss=ser_loss(grid, np.array(ref_curve), es, ser_fx))
    log(f"  ({measure} blocks measured after {warm}, from trained coefficients; loss = Es/N0 minus"
        " the Es/N0 at which the design's own reference has the same SER)")
    log("  slips: blocks whose symbols match better under another carrier rotation (fixed/float)")
    log("  mode  design       IQ_W Es/N0   SER fixed  SER float  MER fixed MER float  loss dB"
        "  slips")
    for mode in MODES:
        for design, w in LOSS_RUNS:
            for es in ES_N0[mode]:
                e = table[(mode, design.name, w, es)]
                log(f"  {NAMES[mode]:5s} {design.name:12s} {w:4d} {es:5.1f}   {e['ser_fixed']:9.4f}"
                    f"  {e['ser_float']:9.4f}  {e['mer_fixed']:9.1f} {e['mer_float']:9.1f}"
                    f"  {fmt_loss(e['loss']):>7s}  {e['slips'][0]:2d}/{e['slips'][1]:<2d}")
    return table, curves


# algorithm

def slips(n_blocks, log):
    """carrier slips of the reference: flat channel, seed, no adaptation, 8 segments a point"""
    rows = {}
    grids = {signal.MODE_OQPSK: (2.0, 3.0, 4.0, 5.0, 6.0, 8.0),
             signal.MODE_8PSK: (8.0, 9.0, 10.0, 11.0, 12.0, 14.0)}
    for mode in MODES:
        parts = []
        for es in grids[mode]:
            lost = 0
            for segment in range(8):
                st = signal.make_stream(mode, n_blocks, es_n0_db=es, tau=3.0, phase=PHASE[mode],
                                        freq=FREQ, seed=1000 + segment)
                run = run_float(st, 9, adapt=False)
                lost += slipped_blocks(run, st)
            rows[(mode, es)] = lost / (8.0 * n_blocks)
            parts.append(f"{es:.0f} dB: {100.0 * rows[(mode, es)]:.1f}%")
        log(f"  {NAMES[mode]:5s} blocks after a slip: " + ", ".join(parts))
    return rows


def slipped_blocks(run_lane, st):
    hard = hard_decisions(run_lane, st.mode, 0)
    truth = truth_index(st)[st.first:st.first + len(hard)]
    per = signal.SYMBOLS_PER_BLOCK
    head = slice(0, 2 * per)
    r_run = min(rotations(st.mode),
                key=lambda r: int(np.sum(hard[head] != rotate_truth(truth[head], st.mode, r))))
    count = 0
    for b in range(len(hard) // per):
        part = slice(b * per, (b + 1) * per)
        errors = {r: float(np.mean(hard[part] != rotate_truth(truth[part], st.mode, r)))
                  for r in rotations(st.mode)}
        if min(errors.values()) < errors[r_run] or errors[r_run] > 0.3:
            count += 1
    return count


def tau_range(n_blocks, log):
    """symbol error rate after convergence against tau, with and without the 32-sample seed delay"""
    taus = np.arange(-32.0, 28.1, 4.0)
    rows = {}
    mode = signal.MODE_8PSK
    for delay in (seed.SEED_DELAY, 0):
        values = []
        for tau in taus:
            st = stream(mode, n_blocks, 25.0, tau, rng_seed=7)
            coefs = seed_of(CHOSEN, 9, delay=delay)
            fx = run_fixed(st, 9, coefs=coefs)
            values.append(ser(fx, st, n_blocks - 20))
        rows[delay] = np.array(values)
        inside = [t for t, v in zip(taus, values) if v == 0.0]
        errors = " ".join(f"{t:+.0f}:{v:.3f}" for t, v in zip(taus, values) if v > 0)
        log(f"  seed delay {delay:2d}: SER 0 for tau in " + compress(inside)
            + (f"; SER {errors}" if errors else ""))
    return taus, rows


def compress(values):
    """[-16, -12, ..., 16] as '-16..+16' runs (step 4)"""
    if not values:
        return "none"
    runs = []
    start = prev = values[0]
    for v in values[1:]:
        if v - prev > 4.0 + 1e-9:
            runs.append((start, prev))
            start = v
        prev = v
    runs.append((start, prev))
    return ", ".join(f"{a:+.0f}..{b:+.0f}" for a, b in runs)


# figures

def figures(conv, loss_table, loss_curves, taus, tau_rows, scales, mi):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    command = "python3 -m model.study"
    styles = (("float", "k"), ("IQ_W 9", "C0"), ("IQ_W 10", "C2"), ("IQ_W 12", "C1"),
              ("IQ_W 9, all halving", "C3"))

    for mode in MODES:
        fig, axes = plt.subplots(1, 2, figsize=(11, 4))
        for tau, style in ((-12.5, "-"), (9.25, "--")):
            entry = conv[(mode, tau)]
            for name, colour in styles:
                curve = np.convolve(entry[name], np.ones(5) / 5, mode="valid")
                axes[0].plot(curve, style, color=colour, label=f"{name}, tau {tau:+g}")
                axes[1].semilogy(entry["coef " + name], style, color=colour,
                                 label=f"{name}, tau {tau:+g}")
        axes[0].set_xlabel("block")
        axes[0].set_ylabel("MER, dB (5-block mean)")
        axes[0].set_title(f"{NAMES[mode]}, Es/N0 {CONVERGENCE_ES_N0[mode]:.0f} dB,"
                          " dispersive channel")
        axes[0].legend(fontsize=6)
        axes[0].grid(True)
        axes[1].set_xlabel("block")
        axes[1].set_ylabel("in-band coefficient distance to the run's final mean")
        axes[1].legend(fontsize=6)
        axes[1].grid(True)
        fig.text(0.01, 0.01, command, fontsize=7)
        fig.tight_layout()
        fig.savefig(os.path.join(OUT, f"convergence_{NAMES[mode].lower()}.png"), dpi=110)
        plt.close(fig)

    fig, axes = plt.subplots(1, 2, figsize=(11, 4))
    for ax, mode in zip(axes, MODES):
        grid, ref_ser = loss_curves[(mode, CHOSEN.name, 9)]
        ax.semilogy(grid, np.maximum(ref_ser, 1e-5), "k-", label="floating point")
        es = ES_N0[mode]
        for i, (design, w) in enumerate(LOSS_RUNS):
            style = "o-" if design is CHOSEN else "s--"
            label = f"IQ_W {w}" + ("" if design is CHOSEN else f", {design.name}")
            ax.semilogy(es, [max(loss_table[(mode, design.name, w, e)]["ser_fixed"], 1e-5)
                             for e in es], style, color=f"C{i}", label=label)
        ax.set_xlabel("Es/N0, dB")
        ax.set_ylabel("symbol error rate")
        ax.set_title(f"{NAMES[mode]}: implementation loss")
        ax.grid(True, which="both")
        ax.legend(fontsize=7)
    fig.text(0.01, 0.01, command, fontsize=7)
    fig.tight_layout()
    fig.savefig(os.path.join(OUT, "implementation_loss.png"), dpi=110)
    plt.close(fig)

    fig, ax = plt.subplots(figsize=(6, 4))
    for delay, style in ((seed.SEED_DELAY, "o-"), (0, "s--")):
        ax.semilogy(taus, np.maximum(tau_rows[delay], 1e-4), style,
                    label=f"seed delay {delay} samples")
    ax.axvspan(-seed.TAU_LIMIT, seed.TAU_LIMIT, color="C2", alpha=0.1, label="specified tau range")
    ax.set_xlabel("tau, samples")
    ax.set_ylabel("SER after convergence (1e-4: none)")
    ax.set_title("8PSK, IQ_W 9, Es/N0 25 dB, dispersive channel", fontsize=9)
    ax.grid(True)
    ax.legend(fontsize=7)
    fig.text(0.01, 0.01, command, fontsize=7)
    fig.tight_layout()
    fig.savefig(os.path.join(OUT, "tau_range.png"), dpi=110)
    plt.close(fig)

    fig, ax = plt.subplots(figsize=(6, 4))
    for (mode, w), values in sorted(mi.items()):
        ax.semilogx(scales, values, "o-" if mode == signal.MODE_OQPSK else "s--",
                    label=f"{NAMES[mode]} {LLR_ES_N0[mode]:.0f} dB, IQ_W {w}")
    ax.set_xticks([1, 2, 4, 8, 16, 32])
    ax.set_xticks([], minor=True)
    ax.set_xticklabels(["1", "2", "4", "8", "16", "32"])
    ax.set_xlabel("LLR scale register (16 = 1.0)")
    ax.set_ylabel("mutual information, bit per coded bit")
    ax.grid(True, which="both")
    ax.legend(fontsize=6)
    fig.text(0.01, 0.01, command, fontsize=7)
    fig.tight_layout()
    fig.savefig(os.path.join(OUT, "llr_scale.png"), dpi=110)
    plt.close(fig)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--quick", action="store_true", help="fewer blocks (for a smoke run)")
    parser.add_argument("--no-figures", action="store_true")
    args = parser.parse_args()
    os.makedirs(OUT, exist_ok=True)
    conv_blocks = 60 if args.quick else 200
    warm, measure = (30, 20) if args.quick else (120, 300)
    lines = []

    def log(text):
        print(text, flush=True)
        lines.append(text)

    start = time.time()
    log("lane study: python3 -m model.study" + (" --quick" if args.quick else ""))
    sched = fft.SCHEDULES[9]
    log(f"schedule: forward halves at D in {halving_delays(sched.fwd_halve)} (DFT / "
        f"{1 << fft.fwd_shift(9)}), inverse at D in {halving_delays(sched.inv_halve)} (sum / "
        f"{1 << fft.inv_shift(9)}), rounding half {sched.rounding}")
    log(f"constants: A = {seed.AMPLITUDE}, ERR_SHIFT = {lane.ERR_SHIFT}, mu = {lane.DEFAULT_MU},"
        f" LLR scale = {lane.DEFAULT_LLR_SCALE}")
    log(f"input level {signal.DEFAULT_LEVEL:.0f} (complex RMS, 8-bit steps);"
        f" roll-off {signal.ROLL_OFF}; seed {2 * seed.SEED_HALF_SPAN + 1} taps delayed {seed.SEED_DELAY}; tau range"
        f" +-{seed.TAU_LIMIT} samples (header +-{seed.TAU_LIMIT_HEADER})")
    peak = {w: float(np.abs(seed.seed_spectrum(w)).max()) / 2048.0 for w in WIDTHS}
    log("seed peak |W| (Q11 limit 16.0): "
        + ", ".join(f"IQ_W {w}: {p:.2f}" for w, p in peak.items()))
    log("noise-free MER of the bit-exact lane:")
    noise_free(log)
    log("input level (noise-free MER OQPSK / 8PSK in dB, seed made for the level, flat channel;"
        " clamps in 3 x 10 blocks per mode):")
    level_robustness(log)
    log("headroom at IQ_W 9 (dB from the largest part to full scale, worst stage, clamps in 40"
        " blocks; dispersive channel):")
    headroom(40, log)
    log(f"error gain ERR_SHIFT and mu (8PSK, 16 dB, {conv_blocks} blocks; MER of the last 20,"
        " within 1 dB from block):")
    error_gain(conv_blocks, log)
    log(f"convergence ({conv_blocks} blocks, MER of the last 20, in brackets the block from which"
        " the 5-block mean stays within 1 dB of it):")
    conv = convergence(conv_blocks, log)
    log("LLR scale (mutual information of the 5-bit LLRs):")
    scales, mi, _ = llr_scale(20, measure // 2, log)
    log("implementation loss (SER from the LLRs at the default LLR scale):")
    table, curves = loss(warm, measure, log)
    log("carrier slips of the reference (share of blocks after a slip, 8 segments of"
        f" {40 if args.quick else 100} blocks):")
    slips(40 if args.quick else 100, log)
    log("tau range (8PSK, IQ_W 9, Es/N0 25 dB, dispersive channel, SER of the last 20 blocks):")
    taus, tau_rows = tau_range(40 if args.quick else 80, log)
    if not args.no_figures:
        figures(conv, table, curves, taus, tau_rows, scales, mi)
        log(f"figures in {os.path.relpath(OUT, ROOT)}/")
    log(f"run time {time.time() - start:.0f} s")
    with open(os.path.join(OUT, "study_summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return table


def halving_delays(halve_mask):
    return "{" + ", ".join(str(1 << k) for k in range(7, -1, -1) if halve_mask >> k & 1) + "}"


if __name__ == "__main__":
    main()
