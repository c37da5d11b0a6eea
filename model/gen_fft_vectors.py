#!/usr/bin/env python3
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import fft  # noqa: E402

END_MARK = "F" * 28
WIDTHS = (9, 10, 12)
SEED = {("fwd", 9): 103, ("fwd", 10): 101, ("fwd", 12): 102,
        ("inv", 9): 203, ("inv", 10): 201, ("inv", 12): 202}


def limits(iq_w):
    return -(1 << (iq_w - 1)), (1 << (iq_w - 1)) - 1


def random_block(rng, iq_w, scale=1.0):
    lo, hi = limits(iq_w)
    top = int(hi * scale)
    bottom = lo if scale == 1.0 else -top
    return rng.integers(bottom, top + 1, 256), rng.integers(bottom, top + 1, 256)


def tone_block(iq_w, freq):
    # 1/8 of full scale: the forward transform gives the tone's bin 8 times its amplitude
    _, hi = limits(iq_w)
    n = np.arange(256)
    amp = hi // 8 - 2
    re = np.floor(amp * np.cos(2 * np.pi * freq * n / 256) + 0.5).astype(np.int64)
    im = np.floor(amp * np.sin(2 * np.pi * freq * n / 256) + 0.5).astype(np.int64)
    return re, im


def impulse_block(iq_w, where):
    lo, hi = limits(iq_w)
    re = np.zeros(256, dtype=np.int64)
    im = np.zeros(256, dtype=np.int64)
    re[where] = hi
    im[where] = lo
    return re, im


def error_block(rng, iq_w):
    # an error slot's input: the first 64 positions are zero, the rest small
    re, im = random_block(rng, iq_w, scale=0.125)
    re[:64] = 0
    im[:64] = 0
    return re, im


def extreme_block(rng, iq_w):
    # corners of the range: the twiddle products overflow, and a = max, b = min pairs reach
    # the clamp of the butterfly difference
    lo, hi = limits(iq_w)
    re = rng.choice([lo, hi], 256)
    im = rng.choice([lo, hi], 256)
    re[0], re[128] = hi, lo
    im[5], im[133] = hi, lo
    return re.astype(np.int64), im.astype(np.int64)


def clamp_block(iq_w, inverse):
    # every pair of the first stage is (max, min), so its differences all clamp (the forward's
    # first stage halves, the inverse's keeps full size and saturates)
    lo, hi = limits(iq_w)
    re = np.full(256, hi, dtype=np.int64)
    im = np.full(256, lo, dtype=np.int64)
    d = 1 if inverse else 128
    for p in range(256):
        if p & d:
            re[p] = lo
            im[p] = hi
    return re, im


def schedule(rng, iq_w, inverse):
    """entries ('block', kind, blk, re, im) or ('gap', cycles, random_data)"""
    transform = fft.fft_inv if inverse else fft.fft_fwd
    if inverse:
        tone = tone_block(iq_w, 3)
    else:
        tone = tone_block(iq_w, 37)
    extreme = extreme_block(rng, iq_w)
    clamp = clamp_block(iq_w, inverse)
    sched = fft.SCHEDULES[iq_w]
    halve_mask = sched.inv_halve if inverse else sched.fwd_halve
    reached = {"twiddle": 0, "halving": 0, "full size": 0}
    for block in (extreme, clamp):
        stats = fft.Stats()
        transform(block[0], block[1], iq_w, stats)
        reached["twiddle"] += stats.tw_clamp
        for name, count in stats.stage.items():
            if name.startswith("bf"):
                reached["halving" if halve_mask & int(name[3:]) else "full size"] += count
    for kind, count in reached.items():
        if count == 0:
            raise SystemExit(f"no {kind} clamp reached (fft_{'inv' if inverse else 'fwd'},"
                             f" iq_w {iq_w})")
    return [
        ("block", 1, 0, *random_block(rng, iq_w)),
        ("block", 2, 0, *error_block(rng, iq_w)),
        ("block", 1, 1, *tone),
        ("gap", 256, True),
        ("block", 1, 2, *extreme),
        ("block", 2, 1, *random_block(rng, iq_w, scale=0.25)),
        ("block", 0, 0, np.zeros(256, dtype=np.int64), np.zeros(256, dtype=np.int64)),
        ("block", 1, 3, *impulse_block(iq_w, 5)),
        ("block", 1, 0, *clamp),
        ("gap", 637, False),
        ("block", 1, 1, *random_block(rng, iq_w)),
        ("block", 2, 2, *random_block(rng, iq_w, scale=0.25)),
        ("gap", 300, False),
    ]


def word(valid, first, kind, blk, idx, re, im):
    return f"{valid:x}{first:x}{kind:x}{blk:x}_{idx:02x}_{re & 0xFFFF:04x}_{im & 0xFFFF:04x}"


def build(kind, iq_w):
    inverse = kind == "inv"
    transform = fft.fft_inv if inverse else fft.fft_fwd
    latency = fft.INV_LATENCY if inverse else fft.FWD_LATENCY
    rng = np.random.default_rng(SEED[(kind, iq_w)])
    lo, hi = limits(iq_w)

    stim = []
    expect = {}
    for entry in schedule(rng, iq_w, inverse):
        if entry[0] == "gap":
            _, cycles, noisy = entry
            for _ in range(cycles):
                re = int(rng.integers(lo, hi + 1)) if noisy else 0
                im = int(rng.integers(lo, hi + 1)) if noisy else 0
                stim.append(word(0, 0, 0, 0, 0, re, im))
            continue
        _, block_kind, blk, re, im = entry
        out_re, out_im = transform(re, im, iq_w)
        start = len(stim)
        for p in range(256):
            stim.append(word(1, int(p == 0), block_kind, blk, p, int(re[p]), int(im[p])))
            expect[start + latency + p] = word(1, int(p == 0), block_kind, blk, p,
                                               int(out_re[p]), int(out_im[p]))
    if max(expect) >= len(stim):
        raise SystemExit("the schedule ends before the last output")
    idle = word(0, 0, 0, 0, 0, 0, 0)
    lines = [f"{s}_{expect.get(c, idle)}" for c, s in enumerate(stim)]
    return lines, len(expect)


def main():
    out_dir = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "tests" / "cases" / "fft"
    out_dir.mkdir(parents=True, exist_ok=True)
    for kind in ("fwd", "inv"):
        for iq_w in WIDTHS:
            lines, outputs = build(kind, iq_w)
            path = out_dir / f"{kind}_w{iq_w}.hex"
            with path.open("w") as f:
                f.write(f"// generated by python3 -m model.gen_fft_vectors: fft_{kind},"
                        f" IQ_W = {iq_w}, "
                        f"{len(lines)} cycles, {outputs} outputs\n")
                f.write("\n".join(lines))
                f.write(f"\n{END_MARK}\n")
            print(f"wrote {path}: {len(lines)} cycles, {outputs} outputs")


if __name__ == "__main__":
    main()
