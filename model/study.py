"""Convergence and implementation-loss studies that fix the lane's numeric constants.

Run from the repository root:  python3 -m model.study  (about two minutes on one core; --quick
for a shorter run). Figures go to build/model/*.png, and a summary is printed, which the
specification's section on the algorithm quotes.

Studies:
  convergence  MER per block from the matched-filter seed on the dispersive channel with carrier
               phase and frequency offsets and a residual timing error, at tau of several samples
               of both signs, for OQPSK and 8PSK; bit-exact at IQ_W 10 and 12, the floating-point
               reference, and the provisional error gain ERR_SHIFT = IQ_W - 6.
  noise-free   the bit-exact lane's MER without noise: its own precision, per IQ_W.
  loss         symbol error rate and MER of the bit-exact lane against the reference at three
               Es/N0 per mode, for IQ_W 9..12; the loss in dB is read off the reference's SER curve.
  tau range    converged MER against the header's tau, with the seed's 32-sample delay and without.
  llr scale    mutual information of the 5-bit LLRs against the LLR scale register.
The bit-exact runs use the unit models with the constants chosen here (A, ERR_SHIFT) put into a
private copy of the slicer's model where its own constants differ.
"""
import argparse
import importlib.util
import math
import os
import time

import numpy as np

from model import lane, reference, seed, signal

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


def amplitude(iq_w):
    return seed.AMPLITUDE[iq_w]


def err_shift(iq_w):
    return lane.ERR_SHIFT[iq_w]


def mu_of(iq_w):
    return lane.DEFAULT_MU[iq_w]


# ---------------------------------------------------------------- runs

def stream(mode, n_blocks, es_n0, tau, rng_seed, channel=signal.DISPERSIVE):
    return signal.make_stream(mode, n_blocks, es_n0_db=es_n0, tau=tau, tau_error=TAU_ERROR,
                              channel=channel, phase=PHASE[mode], freq=FREQ, seed=rng_seed)


def fft_variant(even=False, unscaled=()):
    """Copy of the transform model changed as proposed (not the specification's arithmetic).

    even: butterflies round half to even, (t + bit1(t)) >>> 1, instead of half up.
    unscaled: inverse-transform stages (by delay) that keep a + b and a - b, saturated, instead
    of halving them; each one doubles the output, so the slicer's A doubles with it."""
    path = os.path.join(ROOT, "model", "fft.py")
    spec = importlib.util.spec_from_file_location("_fft_variant", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    limit_halve = module._halve

    def halve_even(t, iq_w, stats):
        return np.minimum((t + ((t >> 1) & 1)) >> 1, (1 << (iq_w - 1)) - 1)

    def keep(t, iq_w, stats):
        return np.clip(t, -(1 << (iq_w - 1)), (1 << (iq_w - 1)) - 1)

    halve = halve_even if even else limit_halve
    module._halve = halve
    butterfly = module._butterfly

    def stage(re, im, d, second, inverse, iq_w, stats):
        module._halve = keep if inverse and d in unscaled else halve
        try:
            return butterfly(re, im, d, second, inverse, iq_w, stats)
        finally:
            module._halve = halve
    module._butterfly = stage
    return module


def even_rounding_fft():
    return fft_variant(even=True)


PARTIAL_STAGES = (2, 8)            # inverse stages left unscaled in the proposal: 6 of 8 halvings
PARTIAL_GAIN = 4


def run_fixed(st, iq_w, a=None, g=None, mu=None, coefs=None, adapt=True, fft=None, **kw):
    a = amplitude(iq_w) if a is None else a
    g = err_shift(iq_w) if g is None else g
    mu = mu_of(iq_w) if mu is None else mu
    coefs = seed.seed(iq_w, a) if coefs is None else coefs
    units = lane.FixedUnits(iq_w, amplitude=a, err_shift=g, fft=fft)
    return lane.run(st.beats, iq_w=iq_w, mode=st.mode, coefs=coefs, adapt=adapt, mu=mu,
                    units=units, **kw)


def run_float(st, iq_w, a=None, g=None, mu=None, coefs=None, adapt=True, **kw):
    a = amplitude(iq_w) if a is None else a
    g = err_shift(iq_w) if g is None else g
    mu = mu_of(iq_w) if mu is None else mu
    coefs = seed.seed(iq_w, a) if coefs is None else coefs
    return reference.run(st.beats, iq_w=iq_w, mode=st.mode, coefs=coefs, adapt=adapt, mu=mu,
                         amplitude=a, err_shift=g, **kw)


# ---------------------------------------------------------------- measures

def point_power(mode, a, exact):
    """Power of the slicer's decision points."""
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
    """Symbol rotations the carrier estimate cannot tell apart: 0/180 (OQPSK), 45 degrees (8PSK)."""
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
    """(SER, blocks with a phase slip, symbol offset) of the hard decisions from the LLRs.

    The symbol offset (a seed without its delay moves the output by whole symbols) and the
    carrier's rotation are found over the whole run; a block that matches better under another
    rotation has slipped, and is counted under its own rotation, the slip reported apart."""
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
    """Empirical I(bit; LLR value) in bits, from the joint histogram of integer LLRs."""
    values = np.asarray(llrs, dtype=np.int64) + 15
    joint = np.zeros((2, 31))
    np.add.at(joint, (np.asarray(bits, dtype=np.int64), values), 1.0)
    joint /= joint.sum()
    pb = joint.sum(axis=1, keepdims=True)
    pl = joint.sum(axis=0, keepdims=True)
    mask = joint > 0
    return float(np.sum(joint[mask] * np.log2(joint[mask] / (pb @ pl)[mask])))


# ---------------------------------------------------------------- studies

def convergence(n_blocks, log):
    """MER per block from the seed, per mode and tau; returns the curves for the figure."""
    curves = {}
    for mode in MODES:
        for tau in (-12.5, 9.25):
            st = stream(mode, n_blocks, CONVERGENCE_ES_N0[mode], tau, rng_seed=11)
            entry = {}
            ref = run_float(st, 10, keep_coefs=True)
            entry["float"] = block_mer(ref, mode, amplitude(10))
            band = np.abs(seed.seed_spectrum(10)) > 0.1 * np.abs(seed.seed_spectrum(10)).max()
            for w in (10, 12):
                fx = run_fixed(st, w, keep_coefs=True)
                entry[f"W{w}"] = block_mer(fx, mode, amplitude(w))
                # the seed, and so the converged coefficients, are the same at every IQ_W
                entry[f"coef W{w}"] = settling(fx, band)
            prov = run_fixed(st, 10, g=10 - 6, mu=0)
            entry["W10 ERR_SHIFT=W-6"] = block_mer(prov, mode, amplitude(10))
            entry["coef float"] = settling(ref, band)
            curves[(mode, tau)] = entry
            tail = slice(n_blocks - 20, n_blocks)
            parts = []
            for name in ("float", "W10", "W12", "W10 ERR_SHIFT=W-6"):
                final_mer = float(np.mean(entry[name][tail]))
                reach = first_within(entry[name], final_mer, 1.0)
                parts.append(f"{name} {final_mer:5.1f} dB (within 1 dB from block {reach})")
            log(f"  {NAMES[mode]:5s} tau {tau:+6.2f}: " + "; ".join(parts)
                + f"; start {np.mean(entry['float'][:3]):.1f} dB")
    return curves


def coef_error(coef, target, band):
    """In-band distance of coef from target, relative, after the best common phase.

    The carrier estimate takes up any common rotation of the coefficients, so the LMS can
    converge to the target turned by a multiple of the carrier's ambiguity."""
    c = np.asarray(coef)[band]
    t = np.asarray(target)[band]
    turn = np.vdot(c, t)
    turn = turn / abs(turn) if abs(turn) > 0 else 1.0
    return float(np.linalg.norm(c * turn - t) / np.linalg.norm(t))


def settling(run_lane, band):
    """Coefficient error of each block against the run's own mean of its last 20 blocks."""
    final = np.mean([b["coef"] for b in run_lane.blocks[-20:]], axis=0)
    return np.array([coef_error(b["coef"], final, band) for b in run_lane.blocks])


def first_within(curve, final, margin, window=5):
    smooth = np.convolve(curve, np.ones(window) / window, mode="valid")
    hits = np.nonzero(smooth >= final - margin)[0]
    return int(hits[0]) if len(hits) else None


def noise_free(log):
    rows = {}
    for mode in MODES:
        st = signal.make_stream(mode, 20, es_n0_db=None, tau=5.0, phase=PHASE[mode])
        for w in WIDTHS:
            fx = run_fixed(st, w, adapt=False)
            even = run_fixed(st, w, adapt=False, fft=even_rounding_fft())
            a4 = amplitude(w) * PARTIAL_GAIN
            part = run_fixed(st, w, a=a4, coefs=seed.seed(w), adapt=False,
                             fft=fft_variant(unscaled=PARTIAL_STAGES))
            rows[(mode, w)] = (mer(fx, mode, amplitude(w), 0), mer(even, mode, amplitude(w), 0),
                               mer(part, mode, a4, 0))
        ref = run_float(st, 10, adapt=False)
        rows[(mode, "float")] = mer(ref, mode, amplitude(10), 0)
    log("  IQ_W:          " + "  ".join(f"{w:>6d}" for w in WIDTHS) + "   float")
    for mode in MODES:
        log(f"  {NAMES[mode]:5s} MER dB  " + "  ".join(f"{rows[(mode, w)][0]:6.1f}" for w in WIDTHS)
            + f"  {rows[(mode, 'float')]:6.1f}")
        log(f"  {NAMES[mode]:5s} even    " + "  ".join(f"{rows[(mode, w)][1]:6.1f}" for w in WIDTHS)
            + "   (round-half-even butterflies)")
        log(f"  {NAMES[mode]:5s} 6 of 8 " + "  ".join(f"{rows[(mode, w)][2]:6.1f}" for w in WIDTHS)
            + f"   (inverse stages {PARTIAL_STAGES} unscaled, A x{PARTIAL_GAIN})")
    return rows


def trained(mode, iq_w, n_blocks):
    """Coefficients of the reference after n_blocks at Es/N0 30 dB, rounded to Q11."""
    st = stream(mode, n_blocks, 30.0, LOSS_TAU, rng_seed=3)
    ref = run_float(st, iq_w)
    return (np.floor(np.asarray(ref.coef_re) + 0.5).astype(np.int64),
            np.floor(np.asarray(ref.coef_im) + 0.5).astype(np.int64))


def amplitude_choice(log):
    """Noise-free MER of the bit-exact lane for slicer amplitudes below the nominal one."""
    rows = {}
    for w in (10, 11, 12):
        parts = []
        for factor in (0.5, 0.75, 1.0):
            a = int(amplitude(w) * factor)
            peak = float(np.abs(seed.seed_spectrum(w, a)).max()) / 2048.0
            values = []
            for mode in MODES:
                st = signal.make_stream(mode, 10, es_n0_db=None, tau=5.0, phase=PHASE[mode])
                values.append(mer(run_fixed(st, w, a=a, adapt=False), mode, a, 0))
            rows[(w, a)] = values
            parts.append(f"A {a:2d} (seed peak {peak:5.2f}): {values[0]:.1f}/{values[1]:.1f}")
        log(f"  IQ_W {w}: " + "; ".join(parts) + "  (OQPSK/8PSK MER dB)")
    return rows


def error_gain(n_blocks, log):
    """Convergence against ERR_SHIFT: 8PSK, Es/N0 16 dB, tau -12.5, from the seed."""
    rows = {}
    mode = signal.MODE_8PSK
    st = stream(mode, n_blocks, CONVERGENCE_ES_N0[mode], -12.5, rng_seed=11)
    for w in (10, 12):
        parts = []
        for g in sorted({w - 6, 6, 7, 8, 9, 10}):
            curve = block_mer(run_fixed(st, w, g=g), mode, amplitude(w))
            final = float(np.mean(curve[-20:]))
            reach = first_within(curve, final, 1.0)
            rows[(w, g)] = (final, reach)
            parts.append(f"G {g:2d}: {final:4.1f} dB from block {reach}")
        log(f"  IQ_W {w} (mu {mu_of(w)}): " + "; ".join(parts))
    return rows


def slips(n_blocks, log):
    """Carrier slips of the reference: flat channel, seed, no adaptation, 8 segments a point.

    A block counts as slipped when its symbols match worse under the rotation of the segment's
    first blocks than under another one, or are lost (SER over 0.3, an OQPSK slip of 90 degrees
    moves I and Q half a symbol)."""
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
                run = run_float(st, 10, adapt=False)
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


def loss(warm, measure, log):
    """SER and MER, bit-exact against the reference, both from trained coefficients.

    Both lanes start from the reference's coefficients after a training run at high Es/N0 on the
    same channel, and keep adapting; the first `warm` blocks are not counted. This measures the
    loss of the converged lane, not its convergence, which the convergence study covers."""
    n_blocks = warm + measure
    table = {}
    curves = {}
    for mode in MODES:
        grid = np.arange(ES_N0[mode][0] - 3.0, ES_N0[mode][-1] + 0.01, 1.0)
        for w in WIDTHS:
            coefs = trained(mode, w, 150 if warm > 30 else 60)
            ref_curve = []
            for es in grid:
                st = stream(mode, n_blocks, es, LOSS_TAU, rng_seed=100 + int(es * 10))
                ref_curve.append(ser(run_float(st, w, coefs=coefs), st, warm))
            curves[(mode, w)] = (grid, np.array(ref_curve))
            for es in ES_N0[mode]:
                st = stream(mode, n_blocks, es, LOSS_TAU, rng_seed=100 + int(es * 10))
                fx = run_fixed(st, w, coefs=coefs)
                ref = run_float(st, w, coefs=coefs)
                ser_fx, slips_fx, _ = ser_detail(fx, st, warm)
                ser_fl, slips_fl, _ = ser_detail(ref, st, warm)
                entry = dict(ser_fixed=ser_fx, ser_float=ser_fl, slips=(slips_fx, slips_fl),
                             mer_fixed=mer(fx, mode, amplitude(w), warm),
                             mer_float=mer(ref, mode, amplitude(w), warm))
                if w in (10, 12):
                    ev = run_fixed(st, w, coefs=coefs, fft=even_rounding_fft())
                    entry["ser_even"] = ser(ev, st, warm)
                    pt = run_fixed(st, w, a=amplitude(w) * PARTIAL_GAIN, g=err_shift(w) - 2,
                                   coefs=coefs, fft=fft_variant(unscaled=PARTIAL_STAGES))
                    entry["ser_partial"] = ser(pt, st, warm)
                    entry["loss_partial"] = ser_loss(grid, np.array(ref_curve), es,
                                                     entry["ser_partial"])
                entry["loss"] = ser_loss(grid, np.array(ref_curve), es, entry["ser_fixed"])
                if "ser_even" in entry:
                    entry["loss_even"] = ser_loss(grid, np.array(ref_curve), es, entry["ser_even"])
                table[(mode, w, es)] = entry
    log(f"  ({measure} blocks measured after {warm}, from trained coefficients; loss = Es/N0 minus"
        " the Es/N0 at which the reference has the same SER)")
    log("  slips: blocks whose symbols match better under another carrier rotation (fixed/float)")
    log("  mode   IQ_W Es/N0   SER fixed  SER float  MER fixed MER float  loss dB  slips"
        "  (even: SER, loss)  (6 of 8: SER, loss)")
    for (mode, w, es), e in sorted(table.items()):
        extra = ""
        if "ser_even" in e:
            extra = (f"  ({e['ser_even']:.4f}, {fmt_loss(e['loss_even'])})"
                     f"  ({e['ser_partial']:.4f}, {fmt_loss(e['loss_partial'])})")
        log(f"  {NAMES[mode]:5s} {w:4d} {es:5.1f}   {e['ser_fixed']:9.4f}  {e['ser_float']:9.4f}"
            f"  {e['mer_fixed']:9.1f} {e['mer_float']:9.1f}  {fmt_loss(e['loss']):>7s}"
            f"  {e['slips'][0]:2d}/{e['slips'][1]:<2d}{extra}")
    return table, curves


def fmt_loss(value):
    if value is None:
        return "n/a"
    if value == math.inf:
        return ">3"
    return f"{value:.2f}"


def ser_loss(grid, ref_ser, es, fixed_ser):
    """Es/N0 minus the Es/N0 at which the reference's SER equals fixed_ser (log interpolation)."""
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


def tau_range(n_blocks, log):
    """Symbol error rate after convergence against tau: seed delayed by 32 samples, and not.

    The decision-directed MER cannot see a wrapped response: the wrapped output is the matched
    filter's output at another symbol instant of the same block, a clean point of the wrong
    symbol. The symbol error rate against the transmitted symbols does."""
    taus = np.arange(-32.0, 28.1, 4.0)
    rows = {}
    mode = signal.MODE_8PSK
    for delay in (seed.SEED_DELAY, 0):
        values = []
        for tau in taus:
            st = stream(mode, n_blocks, 25.0, tau, rng_seed=7)
            coefs = seed.seed(12, delay=delay)
            fx = run_fixed(st, 12, coefs=coefs)
            values.append(ser(fx, st, n_blocks - 20))
        rows[delay] = np.array(values)
        inside = [t for t, v in zip(taus, values) if v == 0.0]
        errors = " ".join(f"{t:+.0f}:{v:.3f}" for t, v in zip(taus, values) if v > 0)
        log(f"  seed delay {delay:2d}: SER 0 for tau in " + compress(inside)
            + (f"; SER {errors}" if errors else ""))
    return taus, rows


def compress(values):
    """[-16, -12, ..., 16] as '-16..+16' runs (step 4)."""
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


def llr_scale(warm, measure, log):
    """Mutual information of the LLRs against the scale, at one operating point per mode."""
    scales = np.array([2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32, 40, 48, 64])
    result = {}
    chosen = {}
    for w in WIDTHS:
        for mode in MODES:
            st = stream(mode, warm + measure, LLR_ES_N0[mode], LOSS_TAU, rng_seed=5)
            fx = run_fixed(st, w, coefs=trained(mode, w, 150 if warm > 30 else 60), keep_samples=True)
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
        chosen[w] = int(scales[int(np.argmax(sum(result[(m, w)] / result[(m, w)].max() for m in MODES)))])
        log(f"  IQ_W {w}: " + "; ".join(
            f"{NAMES[m]} at {LLR_ES_N0[m]:.0f} dB best scale {b} (MI {result[(m, w)].max():.3f} bit/bit,"
            f" at default {lane.DEFAULT_LLR_SCALE[w]}: "
            f"{result[(m, w)][np.argmin(np.abs(scales - lane.DEFAULT_LLR_SCALE[w]))]:.3f})"
            for m, b in zip(MODES, best)) + f"; best for both {chosen[w]}")
    return scales, result, chosen


def bitwise_mi(llrs, truth, mode):
    """Mean mutual information per coded bit, best over the carrier's rotations."""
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


# ---------------------------------------------------------------- figures

def figures(conv, loss_table, loss_curves, taus, tau_rows, scales, mi, n_blocks):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    command = "python3 -m model.study"

    for mode in MODES:
        fig, axes = plt.subplots(1, 2, figsize=(11, 4))
        for tau, style in ((-12.5, "-"), (9.25, "--")):
            entry = conv[(mode, tau)]
            for name, colour in (("float", "k"), ("W10", "C0"), ("W12", "C1"),
                                 ("W10 ERR_SHIFT=W-6", "C3")):
                curve = np.convolve(entry[name], np.ones(5) / 5, mode="valid")
                axes[0].plot(curve, style, color=colour, label=f"{name}, tau {tau:+g}")
            for name, colour in (("coef float", "k"), ("coef W10", "C0"), ("coef W12", "C1")):
                axes[1].semilogy(entry[name], style, color=colour, label=f"{name}, tau {tau:+g}")
        axes[0].set_xlabel("block")
        axes[0].set_ylabel("MER, dB (5-block mean)")
        axes[0].set_title(f"{NAMES[mode]}, Es/N0 {CONVERGENCE_ES_N0[mode]:.0f} dB, dispersive channel")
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
        for i, w in enumerate(WIDTHS):
            grid, ref_ser = loss_curves[(mode, w)]
            if w == 10:
                ax.semilogy(grid, np.maximum(ref_ser, 1e-5), "k-", label="float reference")
            es = ES_N0[mode]
            ax.semilogy(es, [max(loss_table[(mode, w, e)]["ser_fixed"], 1e-5) for e in es], "o-",
                        color=f"C{i}", label=f"bit-exact IQ_W {w}")
        es = ES_N0[mode]
        ax.semilogy(es, [max(loss_table[(mode, 10, e)]["ser_partial"], 1e-5) for e in es], "s--",
                    color="C1", label="IQ_W 10, inverse with 6 of 8 halvings (proposal)")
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
        ax.semilogy(taus, np.maximum(tau_rows[delay], 1e-4), style, label=f"seed delay {delay} samples")
    ax.axvspan(-seed.TAU_LIMIT, seed.TAU_LIMIT, color="C2", alpha=0.1, label="specified tau range")
    ax.set_xlabel("tau, samples")
    ax.set_ylabel("SER after 80 blocks (1e-4: none)")
    ax.set_title("8PSK, IQ_W 12, Es/N0 25 dB, dispersive channel", fontsize=9)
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
    ax.set_xticks([2, 4, 8, 16, 32, 64])
    ax.set_xticks([], minor=True)
    ax.set_xticklabels(["2", "4", "8", "16", "32", "64"])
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
    warm, measure = (30, 20) if args.quick else (120, 100)
    lines = []

    def log(text):
        print(text, flush=True)
        lines.append(text)

    start = time.time()
    log("lane study: python3 -m model.study" + (" --quick" if args.quick else ""))
    log(f"constants: A = {seed.AMPLITUDE}, ERR_SHIFT = {lane.ERR_SHIFT}, mu = {lane.DEFAULT_MU},"
        f" LLR scale = {lane.DEFAULT_LLR_SCALE}")
    log(f"input level {signal.DEFAULT_LEVEL:.0f} (complex RMS, 8-bit steps); roll-off {signal.ROLL_OFF};"
        f" seed {2 * seed.SEED_HALF_SPAN + 1} taps delayed {seed.SEED_DELAY}; tau range"
        f" +-{seed.TAU_LIMIT} samples (header +-{seed.TAU_LIMIT_HEADER})")
    peak = {w: float(np.abs(seed.seed_spectrum(w)).max()) / 2048.0 for w in WIDTHS}
    log("seed peak |W| (Q11 limit 16.0): " + ", ".join(f"IQ_W {w}: {p:.2f}" for w, p in peak.items()))
    log("noise-free MER of the bit-exact lane (seed, flat channel):")
    nf = noise_free(log)
    log("slicer amplitude A (seed, flat channel, no noise):")
    amplitude_choice(log)
    log(f"error gain ERR_SHIFT ({conv_blocks} blocks, MER of the last 20, within 1 dB from):")
    error_gain(conv_blocks, log)
    log(f"convergence ({conv_blocks} blocks, MER of the last 20):")
    conv = convergence(conv_blocks, log)
    log("LLR scale (mutual information of the 5-bit LLRs):")
    scales, mi, chosen = llr_scale(20, measure // 2, log)
    log("implementation loss (SER from the LLRs at the default LLR scale):")
    table, curves = loss(warm, measure, log)
    log("carrier slips of the reference (share of blocks after a slip, 8 segments of"
        f" {40 if args.quick else 100} blocks):")
    slips(40 if args.quick else 100, log)
    log("tau range (8PSK, IQ_W 12, Es/N0 25 dB, dispersive channel, SER of the last 20 blocks):")
    taus, tau_rows = tau_range(40 if args.quick else 80, log)
    if not args.no_figures:
        figures(conv, table, curves, taus, tau_rows, scales, mi, conv_blocks)
        log(f"figures in {os.path.relpath(OUT, ROOT)}/")
    log(f"run time {time.time() - start:.0f} s")
    with open(os.path.join(OUT, "study_summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return nf, conv, table


if __name__ == "__main__":
    main()
