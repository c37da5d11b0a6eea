"""Vectors of the top-level testbench: one folder per run under tests/cases/bench/.

    python3 model/vectors.py               write every run
    python3 model/vectors.py --run NAME    write one run
    python3 model/vectors.py --check       make every run in memory and fail if a file differs,
                                           or if a folder holds a run that is made no more

Each run folder holds what the bench reads with $readmemh (files of hex words, one a line, each
opening with a comment line that names this command) and a README. A run that carries
collision phases (PHASES below) has one folder of the same files for each, inside its own:

    cfg.hex   the run's description (layout below)
    in.hex    the sample input: headers and sample beats, in order
    coef.hex  the 256 coefficient words seeded over APB before traffic
    expP.hex  the soft beats that phase P must produce, in order
    blkP.hex  for each block of phase P, the index in in.hex of its last input beat
    apbP.hex  timed coefficient accesses of phase P (coef_apb only), seven words each: kind,
              bin, value, block m, then the cycles after D_m (block m's data slot start) at
              which it should land and between which it must land
    coef_mid.hex, coef_end.hex  the coefficients after phases 1 and 2 (coef_apb only)
    coef2.hex the coefficients written with the lane drained in mid-run (full_scale only)

cfg.hex: word 0 the format mark, 1 the number of input beats, 2 the number of phases, 8..31
the run's own words (named in RUN_WORDS), and from word 32 eight words per phase: soft beats,
blocks, first input beat, end of input (exclusive), mode, adapt, mu shift, LLR scale. The file
has 256 words, or as many as its phases need.

A phase is a stretch of traffic whose expected soft beats start from a known lane state: the
start of the run, or the end of a reset. The expected beats come from model/lane.py, given the
coefficient lag that the run's timing makes: 2 with the input saturated, 1 for the first
block after the lane was idle and for blocks paced at one per 1024 cycles.
"""
import argparse
import difflib
import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import lane as lane_model      # noqa: E402
from model import seed as seed_model      # noqa: E402
from model import signal                  # noqa: E402
from model import collision_vectors       # noqa: E402

IQ_W = 9
COMMAND = "python3 model/vectors.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "tests", "cases", "bench")

CFG_MAGIC = 0xBE4C0001
CFG_WORDS = 256
CFG_LIMIT = 1024        # the bench's cfg array
PHASE_BASE = 32
PHASE_STRIDE = 8
BEATS = lane_model.BEATS_PER_BLOCK + 1
SOFT = lane_model.SOFT_BEATS
OQPSK = signal.MODE_OQPSK
PSK8 = signal.MODE_8PSK
MU_STEADY = 31          # rnd(P, 31) is 0 for every product: adaptation runs but never moves
START_LEVELS = (16, 32, 64, 100)

# the run's own words in cfg.hex, from word 8 (the bench names them the same way)
RUN_WORDS = {
    "stalls": ["pause_at", "pause_cycles", "hold_after_soft", "hold_cycles", "last_hold_cycles"],
    "reset_lane": ["reset_after_soft", "resume_limit"],
    "reset_apb": ["coef_bin"],
    "framing": ["framing_errors", "blocks_done", "framing_errors_end"],
    "coef_apb": ["accesses_1", "accesses_2"],
    "mode_change": ["change_after_block", "new_mode", "idle_mode", "idle_at"],
    "resets_min": ["segments", "fifo_points", "presetn_blocks"],
    "full_scale": ["pause_at", "blocks_before"],
    "test_mode": ["idle_at", "blocks_before"],
}

# coefficient access kinds in apbP.hex
APB_WRITE_BEFORE_UPDATE = 1   # lands after block m+1's read of the bin, before block m's update of it
APB_WRITE_AFTER_UPDATE = 2    # lands after block m's update of the bin, before block m+2's read
APB_WRITE_RACE = 3            # made on block m's update of the bin; lands after it (mu 31: step zero)
APB_READ_AFTER_UPDATE = 4     # reads between block m's update and block m+2's read; value expected


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


class Phase:
    def __init__(self, first, end, mode, adapt, mu, llr):
        self.first = first
        self.end = end
        self.mode = mode
        self.adapt = adapt
        self.mu = mu
        self.llr = llr
        self.soft = []
        self.blk_last = []
        self.apb = []


class Case:
    """a run's stimulus and expected output"""

    def __init__(self, name, summary):
        self.name = name
        self.host = None          # the run that carries this collision phase
        self.summary = summary
        self.beats = []
        self.coef = []
        self.phases = []
        self.words = {}
        self.notes = []
        self.lag = [2] * 4096
        self.lane = None
        self.extra = {}

    # model

    def start_lane(self, coefs, mode, adapt, mu=None, llr=None):
        self.lane = lane_model.Lane(IQ_W, lag=self.lag)
        self.lane.load_coefs(*coefs)
        self.coef = seed_model.coef_words(*coefs)
        self.configure(mode, adapt, mu, llr)

    def configure(self, mode, adapt, mu=None, llr=None):
        model = self.lane
        model.enable = True
        model.mode = mode
        model.adapt = adapt
        model.mu = lane_model.DEFAULT_MU[IQ_W] if mu is None else mu
        model.llr_scale = lane_model.DEFAULT_LLR_SCALE[IQ_W] if llr is None else llr

    def reset(self):
        """rst_n: the lane's registers, framing and updates in flight go; the coefficients stay"""
        self.lane.reset()

    def after_idle(self):
        """the lane ran dry: every update lands, and the next block sees its predecessor's"""
        self.lane.idle()
        self.lag[self.lane.processed] = 1

    def land_through(self, block):
        """every update of blocks up to this one lands now (time has passed its error slot)"""
        model = self.lane
        if hasattr(model, "land_updates"):
            model.land_updates(block)
            return
        while model._pending and model._pending[0][0] <= block:
            model._land(model._pending.pop(0))

    def open_phase(self, first):
        model = self.lane
        phase = Phase(first, first, model.mode, model.adapt, model.mu, model.llr_scale)
        self.phases.append(phase)
        return phase

    def feed(self, phase, end, stop_after_block=None):
        """feed beats up to input index end (exclusive), or until block stop_after_block is processed"""
        model = self.lane
        for index in range(phase.end, end):
            before = model.processed
            soft_before = len(model.soft)
            if model.feed([self.beats[index]]) != 1:
                raise RuntimeError(f"{self.name}: the model took no beat at {index}")
            phase.end = index + 1
            if model.processed != before:
                phase.blk_last.append(index)
                phase.soft.extend(model.soft[soft_before:])
                if stop_after_block is not None and model.processed - 1 == stop_after_block:
                    return

    def feed_to(self, phase, end):
        self.feed(phase, end)

    # files

    def cfg_words(self):
        words = [0] * max(CFG_WORDS, PHASE_BASE + PHASE_STRIDE * len(self.phases))
        words[0] = CFG_MAGIC
        words[1] = len(self.beats)
        words[2] = len(self.phases)
        for offset, name in enumerate(RUN_WORDS.get(self.name, [])):
            words[8 + offset] = int(self.words[name]) & 0xFFFFFFFF
        for p, phase in enumerate(self.phases):
            base = PHASE_BASE + PHASE_STRIDE * p
            words[base:base + PHASE_STRIDE] = [len(phase.soft), len(phase.blk_last), phase.first, phase.end,
                                               phase.mode, int(phase.adapt), phase.mu, phase.llr]
        if len(words) > CFG_LIMIT:
            raise ValueError("too many phases")
        return words

    def files(self):
        title = f"Run {self.name}" if self.host is None else f"Run {self.host}, collision phase {self.name}"
        stamp = f"// made by {COMMAND} ({title[0].lower()}{title[1:]})"
        out = {}

        def hexfile(name, words):
            out[name] = "\n".join([stamp] + [f"{int(w) & 0xFFFFFFFF:08x}" for w in words]) + "\n"

        hexfile("cfg.hex", self.cfg_words())
        hexfile("in.hex", self.beats)
        hexfile("coef.hex", self.coef)
        for name, words in self.extra.items():
            hexfile(name, words)
        for p, phase in enumerate(self.phases):
            hexfile(f"exp{p}.hex", phase.soft)
            hexfile(f"blk{p}.hex", phase.blk_last)
            if phase.apb:
                hexfile(f"apb{p}.hex", [w for entry in phase.apb for w in entry])
        lines = [title, "=" * len(title), "",
                 f"Made by ``{COMMAND}``; do not edit. The format of the files is described at the",
                 "top of model/vectors.py.", "", self.summary, ""]
        lines.append(f"Input: {len(self.beats)} beats. IQ_W = {IQ_W}.")
        for p, phase in enumerate(self.phases):
            lines.append(f"Phase {p}: input beats {phase.first} to {phase.end - 1}, {len(phase.blk_last)} blocks, "
                         f"{len(phase.soft)} soft beats; mode {'8PSK' if phase.mode else 'OQPSK'}, "
                         f"adapt {int(phase.adapt)}, mu {phase.mu}, LLR scale {phase.llr}"
                         + (f", {len(phase.apb)} timed coefficient accesses" if phase.apb else "") + ".")
        for name in RUN_WORDS.get(self.name, []):
            lines.append(f"{name} = {self.words[name]}")
        lines += [""] + self.notes
        out["README"] = "\n".join(lines).rstrip() + "\n"
        return out


# streams

def seed_coefs():
    return seed_model.seed(IQ_W)


def segment(mode, blocks, seed, first=True, **kw):
    kw.setdefault("es_n0_db", 18.0)
    return signal.make_stream(mode, blocks, seed=seed, first_segment=first, **kw)


def error_power(record):
    return float(np.mean(np.asarray(record["err_re"], dtype=float) ** 2
                         + np.asarray(record["err_im"], dtype=float) ** 2))


def convergence_note(case, blocks, label):
    """mean decision-error power of the first and last four blocks of a stretch"""
    power = [error_power(case.lane.blocks[b]) for b in blocks]
    head = float(np.mean(power[:4]))
    tail = float(np.mean(power[-4:]))
    case.notes.append(f"{label}: mean decision-error power {head:.1f} over the first four blocks, "
                      f"{tail:.1f} over the last four (LSB^2 at IQ_W = {IQ_W}).")
    return head, tail


def llr_sign_errors(case, stream, blocks):
    """hard-decision errors against the stream's bits, best over the rotations the carrier estimate cannot tell apart"""
    llrs = np.concatenate([lane_model.soft_to_llrs(case.lane.blocks[b]["soft"]) for b in blocks])
    hard = (llrs < 0).astype(np.int64)
    if stream.mode == OQPSK:
        hard = hard[:, :2]
        truth = stream.bits[:, :2]
        variants = [truth, 1 - truth, truth[:, ::-1], 1 - truth[:, ::-1],
                    np.stack([truth[:, 1], 1 - truth[:, 0]], 1), np.stack([1 - truth[:, 1], truth[:, 0]], 1)]
    else:
        label = stream.bits[:, 0] | (stream.bits[:, 1] << 1) | (stream.bits[:, 2] << 2)
        inverse = np.zeros(8, dtype=np.int64)
        for m in range(8):
            inverse[signal.gray8(m)] = m
        point = inverse[label]
        variants = []
        for turn in range(8):
            g = signal.gray8((point + turn) % 8)
            variants.append(np.stack([g & 1, (g >> 1) & 1, (g >> 2) & 1], 1))
    best = None
    n = len(hard)
    for offset in range(-64, 65):
        for truth in variants:
            if offset < 0 or offset + n > len(truth):
                continue
            wrong = int(np.sum(hard != truth[offset:offset + n]))
            if best is None or wrong < best[0]:
                best = (wrong, hard.size, offset)
    return best


# runs

def run_stream(name, summary, segments, adapt=True, mode=None, llr=None):
    case = Case(name, summary)
    for stream in segments:
        case.beats.extend(stream.beats)
    case.start_lane(seed_coefs(), segments[0].mode if mode is None else mode, adapt, llr=llr)
    phase = case.open_phase(0)
    case.feed_to(phase, len(case.beats))
    return case


def make_workload():
    stream = segment(OQPSK, 18, seed=101, tau=2.5, channel=signal.DISPERSIVE, phase=0.7, freq=2e-5)
    case = run_stream("workload",
                      "Saturated OQPSK input, adaptation on, output draining: 18 blocks. Gives the block\n"
                      "interval, the latency and the update lead, and the activity for power.",
                      [stream])
    convergence_note(case, range(18), "Blocks 0 to 17")
    return case


def make_8psk_tau():
    stream = segment(PSK8, 60, seed=202, tau=3.5, channel=signal.DISPERSIVE, phase=-0.4, freq=2e-5,
                     es_n0_db=20.0)
    case = run_stream("8psk_tau",
                      "8PSK, header tau +3.5 samples (3584), dispersive channel, adaptation on from the\n"
                      "matched-filter seed: the coefficients converge (the gradient carries the ramp).",
                      [stream])
    head, tail = convergence_note(case, range(60), "Blocks 0 to 59")
    if not tail < 0.7 * head:
        raise RuntimeError("8psk_tau: the model's decision error does not fall by 1.5 dB")
    return case


def make_oqpsk_phase():
    limit = seed_model.TAU_LIMIT
    named = [
        ("90 degrees", segment(OQPSK, 6, seed=301, phase=np.pi / 2, channel=signal.DISPERSIVE)),
        ("135 degrees", segment(OQPSK, 6, seed=302, phase=3 * np.pi / 4, channel=signal.DISPERSIVE)),
        ("tau low", segment(OQPSK, 6, seed=401, tau=-limit, channel=signal.DISPERSIVE, phase=0.3)),
        ("tau high", segment(OQPSK, 6, seed=402, tau=limit, channel=signal.DISPERSIVE, phase=0.3)),
    ]
    # short segments at eight carrier phases in steps of 22.5 degrees and four levels, each
    # start resolved by the stagger statistic
    starts = [segment(OQPSK, 2, seed=1401 + i, phase=np.pi * (i / 8.0 + 0.04), level=START_LEVELS[i % 4],
                      tau=0.25 * i - 1.0, channel=signal.DISPERSIVE) for i in range(8)]
    case = run_stream("oqpsk_phase",
                      "OQPSK, adaptation on. Segments at carrier phases of 90 and 135 degrees, where the\n"
                      "fourth power cannot tell phi from phi + 90 degrees and the stagger statistic must\n"
                      f"choose; segments at header tau -{limit * 1024} and +{limit * 1024} (the ends of the\n"
                      "allowed range, +-16 samples); then eight two-block segments at phases 22.5 degrees\n"
                      "apart and signal levels of 16 to 100, each start resolved without a reference.",
                      [stream for _, stream in named] + starts)
    for index, (label, stream) in enumerate(named):
        blocks = range(6 * index, 6 * index + 6)
        wrong, total, offset = llr_sign_errors(case, stream, blocks)
        case.notes.append(f"Segment at {label}: {wrong} of {total} hard decisions wrong "
                          f"(after the rotations the estimate cannot tell apart; symbols {offset} "
                          "into the stream's bits).")
        if wrong > total // 50:
            raise RuntimeError(f"oqpsk_phase: the model decides badly at {label}")
    return case


HOLD_BLOCKS = 24         # stalls, phase 1: blocks paced into the last-beat hold


def make_stalls():
    first = segment(PSK8, 8, seed=501, tau=1.0, channel=signal.DISPERSIVE)
    second = segment(PSK8, 6, seed=502, tau=-2.0, channel=signal.DISPERSIVE)
    paced = segment(PSK8, HOLD_BLOCKS, seed=503, tau=0.5, channel=signal.DISPERSIVE)
    case = run_stream("stalls",
                      "8PSK, adaptation off, bursty input and a randomly stalled output. The output is held\n"
                      "low long enough that the FIFO fills and the input stops, and again after the first\n"
                      "segment's last block while the input pauses, so that block waits for its own credit.\n"
                      "Phase 1 is a segment paced at one block per 600 to 700 cycles with the output\n"
                      "draining, whose last beats fall into the last-beat hold.",
                      [first, second], adapt=False)
    case.beats.extend(paced.beats)
    case.feed_to(case.open_phase(case.phases[0].end), len(case.beats))
    case.words.update(pause_at=len(first.beats), pause_cycles=3000, hold_after_soft=2 * SOFT + 5,
                      hold_cycles=6000, last_hold_cycles=4000)
    return case


def make_test_mode():
    paced = segment(OQPSK, 6, seed=601, tau=-1.5, channel=signal.DISPERSIVE, phase=1.1)
    saturated = segment(OQPSK, 8, seed=602, tau=0.5, channel=signal.DISPERSIVE, phase=-0.6)
    case = Case("test_mode",
                "Test mode with scan enable low: scan_clk (50 ns) replaces all three clocks at their\n"
                "roots and every engine clock gate is open. OQPSK, adaptation on. One segment paced at\n"
                "one block per 1024 cycles (each block sees its predecessor's update, coefficient lag\n"
                "1), the lane drains, then a segment with the input saturated (lag 2 after its first\n"
                "block).")
    case.beats = paced.beats + saturated.beats
    for m in range(6):
        case.lag[m] = 1
    case.start_lane(seed_coefs(), OQPSK, True)
    phase = case.open_phase(0)
    case.feed_to(phase, len(paced.beats))
    case.after_idle()
    case.feed_to(phase, len(case.beats))
    convergence_note(case, range(14), "Blocks 0 to 13")
    case.words.update(idle_at=len(paced.beats), blocks_before=6)
    return case


def make_reset_lane():
    first = segment(OQPSK, 10, seed=701, tau=0.5)
    second = segment(OQPSK, 5, seed=702, tau=-0.5, phase=0.8)
    case = Case("reset_lane",
                "OQPSK, adaptation off. rst_n alone falls while soft beats are leaving and an APB write\n"
                "is in flight. The beats of the blocks in flight are lost by the specification's rule;\n"
                "those that left before must be the model's. After the reset an access comes in the\n"
                "first pclk cycle, no write is replayed, and the input resumes where it stopped: the\n"
                "lane discards it up to the next segment-start header, and phase 1 follows from there.")
    case.beats = first.beats + second.beats
    case.start_lane(seed_coefs(), OQPSK, False)
    phase = case.open_phase(0)
    case.feed_to(phase, len(first.beats))
    case.reset()
    case.configure(OQPSK, False)
    phase = case.open_phase(len(first.beats))
    case.feed_to(phase, len(case.beats))
    case.words.update(reset_after_soft=3 * SOFT + 20, resume_limit=len(first.beats))
    return case


def make_reset_apb():
    stream = segment(PSK8, 12, seed=801, tau=0.75, channel=signal.DISPERSIVE)
    case = run_stream("reset_apb",
                      "8PSK, adaptation off, traffic throughout. presetn alone falls in mid-access, at several\n"
                      "points of the handshake; the lane's traffic must not notice, no access may be replayed\n"
                      "or made up, and an access in the first pclk cycle after each reset completes with its\n"
                      "own data. Then, with rst_n held, accesses complete at once with PSLVERR and no effect.\n"
                      "The LLR scale is 20, not its reset value, so that a register reset by presetn shows.",
                      [stream], adapt=False, llr=20)
    case.words.update(coef_bin=bitrev8(3))
    return case


def make_framing():
    a = segment(OQPSK, 4, seed=901)
    bad = segment(OQPSK, 3, seed=902, first=False)
    b = segment(OQPSK, 7, seed=903, tau=1.0)
    c = segment(OQPSK, 4, seed=904, tau=-1.0)
    beats = list(a.beats)
    # a corrupted header: bit 20 set; the two ordinary blocks behind it must be discarded
    bad_beats = list(bad.beats)
    bad_beats[0] |= 1 << 20
    # sample beats that read as ordinary headers, and one with bit 16 set, inside the discarded stretch
    bad_beats[5] = 0x0000_0003
    bad_beats[BEATS + 7] = 0x0001_0010
    beats += bad_beats
    b_start = len(beats)
    beats += b.beats
    # the reset comes after beat 60 of block 6 of segment B; beat 61 then reads as an ordinary header
    stop = b_start + 6 * BEATS + 61
    beats[stop] = 0x0000_0400
    c_start = len(beats)
    beats += c.beats
    case = Case("framing",
                "OQPSK, adaptation off. Segment A (4 blocks), then a header with bit 20 set (a framing\n"
                "error: that block and the two ordinary blocks behind it are discarded, though they hold\n"
                "beats that read as headers), then segment B. The input stops after beat 60 of B's\n"
                "seventh block, the output drains and rst_n is pulsed; the input resumes with beat 61,\n"
                "which reads as an ordinary header, and the lane must discard up to segment C.")
    case.beats = beats
    case.start_lane(seed_coefs(), OQPSK, False)
    phase = case.open_phase(0)
    case.feed_to(phase, stop)
    if len(phase.blk_last) != 10:
        raise RuntimeError(f"framing: phase 0 has {len(phase.blk_last)} blocks, not 10")
    case.words.update(framing_errors=case.lane.framing_errors, blocks_done=case.lane.blocks_done)
    case.reset()
    case.configure(OQPSK, False)
    phase = case.open_phase(stop)
    case.feed_to(phase, len(beats))
    if len(phase.blk_last) != 4 or phase.blk_last[0] < c_start:
        raise RuntimeError("framing: phase 1 does not start at segment C")
    case.words["framing_errors_end"] = case.lane.framing_errors
    return case


# block schedule at full rate, cycles after block m's data slot start
FO_OFFSET = 4 + 269
WRITE_BACK = 7
PORT0_FREE = 263
DATA_NEXT = 512          # D_{m+1}
ERROR_OWN = 768          # E_m
DATA_AFTER = 1024        # D_{m+2}
APB_LAND = 12            # cycles from an access's setup edge to its landing, typically
APB_DONE = 20            # and to PREADY, unblocked


def access_window(kind, k):
    """(target, lo, hi) landing cycles after D_m of an access of this kind to bin k"""
    p = bitrev8(k)
    if kind == APB_WRITE_BEFORE_UPDATE:
        lo = max(DATA_NEXT + FO_OFFSET + p + 1, DATA_NEXT + FO_OFFSET + WRITE_BACK)
        hi = ERROR_OWN + FO_OFFSET + p - 1
        return (lo + hi) // 2, lo, hi
    if kind == APB_WRITE_RACE:
        lo = DATA_NEXT + FO_OFFSET + p + 1
        hi = DATA_AFTER + FO_OFFSET + p - 1
        return ERROR_OWN + FO_OFFSET + p, lo, hi
    lo = max(ERROR_OWN + FO_OFFSET + p + WRITE_BACK + 1, ERROR_OWN + FO_OFFSET + PORT0_FREE)
    hi = DATA_AFTER + FO_OFFSET + p - 1
    return (lo + hi) // 2, lo, hi


def check_schedule(accesses):
    """check that the accesses can land one after another inside their bounds"""
    free_at = -10 ** 9
    for kind, k, _, m, target, lo, hi in accesses:
        start = max(512 * m + target - APB_LAND, free_at)
        land = start + APB_LAND
        # inside an adapting error slot's write-backs, the access waits for their end
        error_start = 512 * (m - 1) + ERROR_OWN
        for e in (error_start, error_start + 512, error_start + 1024):
            if e + FO_OFFSET + WRITE_BACK <= land < e + FO_OFFSET + PORT0_FREE:
                land = e + FO_OFFSET + PORT0_FREE
        done = max(start + APB_DONE, land + 8)
        if not 512 * m + lo + 4 <= land <= 512 * m + hi - 4 or done > 512 * m + hi:
            raise RuntimeError(f"coef_apb: the access to bin {k} after block {m} cannot land in its bounds")
        free_at = done + 4


def make_coef_apb():
    """seeding with the lane idle, then accesses timed around each bin's update"""
    one = segment(OQPSK, 12, seed=1001, tau=1.0, channel=signal.DISPERSIVE)
    two = segment(OQPSK, 12, seed=1002, tau=-1.0, channel=signal.DISPERSIVE)
    case = Case("coef_apb",
                "OQPSK. Coefficients seeded and read back with the lane disabled and its engines idle,\n"
                "every register read and written. Phase 1: adaptation on with mu 31 (the update reads\n"
                "and writes every bin, with a step of zero), and a write aimed at the update of its own\n"
                "bin after each block, which must land after that bin's update and before the next\n"
                "data slot reads it. Phase 2: adaptation on at the usual mu, writes before and after a\n"
                "bin's update and reads after it, each timed between the accesses to its bin, checked\n"
                "against the model's order. Last, every coefficient against the model.")
    case.beats = one.beats + two.beats
    case.start_lane(seed_coefs(), OQPSK, True, mu=MU_STEADY)

    # phase 0 is the bench's own; it has no traffic
    case.open_phase(0)

    # phase 1: one write on the update of its bin for blocks 1 to 9
    phase = case.open_phase(0)
    writes = []
    for m in range(1, 10):
        k = bitrev8(40 + (37 * m) % 180)
        value = seed_model.coef_words(np.array([int(case.lane.coef_re[k] * 0.9)]),
                                      np.array([int(case.lane.coef_im[k] * 0.9) + 1]))[0]
        writes.append([APB_WRITE_RACE, k, value, m, *access_window(APB_WRITE_RACE, k)])
    for m in range(12):
        case.feed(phase, len(one.beats), stop_after_block=m)
        for kind, k, value, block, *_ in writes:
            if block + 1 == m:
                case.lane.write_coef(k, value)
    check_schedule(writes)
    phase.apb = [tuple(w) for w in writes]
    case.after_idle()
    case.extra["coef_mid.hex"] = [case.lane.read_coef(k) for k in range(256)]
    case.words["accesses_1"] = len(writes)

    # phase 2: usual mu; a write before and one after a bin's update, and a read after it
    case.configure(OQPSK, True)
    phase = case.open_phase(len(one.beats))
    first_block = case.lane.processed
    accesses = []
    for m in range(1, 10):
        for kind, p in ((APB_WRITE_BEFORE_UPDATE, 20 + (53 * m) % 80), (APB_WRITE_AFTER_UPDATE, 120 + (31 * m) % 80),
                        (APB_READ_AFTER_UPDATE, 205 + (17 * m) % 45)):
            k = bitrev8(p)
            accesses.append([kind, k, 0, m, *access_window(kind, k)])
    accesses.sort(key=lambda entry: 512 * entry[3] + entry[4])
    for local in range(12):
        m = first_block + local
        case.feed(phase, len(case.beats), stop_after_block=m)
        # block m is through its data slot: accesses after block (m - 1)'s data slot and
        # before its update, then its update, then accesses after it
        for entry in accesses:
            if entry[3] + 1 == local and entry[0] == APB_WRITE_BEFORE_UPDATE:
                k = entry[1]
                entry[2] = seed_model.coef_words(np.array([int(case.lane.coef_re[k]) - 37]),
                                                 np.array([int(case.lane.coef_im[k]) + 53]))[0]
                case.lane.write_coef(k, entry[2])
        case.land_through(m - 1)
        for entry in accesses:
            if entry[3] + 2 != local + 1:
                continue
            k = entry[1]
            if entry[0] == APB_WRITE_AFTER_UPDATE:
                entry[2] = seed_model.coef_words(np.array([int(case.lane.coef_re[k]) + 41]),
                                                 np.array([int(case.lane.coef_im[k]) - 29]))[0]
                case.lane.write_coef(k, entry[2])
            elif entry[0] == APB_READ_AFTER_UPDATE:
                entry[2] = case.lane.read_coef(k)
    check_schedule(accesses)
    phase.apb = [tuple(entry) for entry in accesses]
    case.words["accesses_2"] = len(accesses)
    case.lane.idle()
    case.extra["coef_end.hex"] = [case.lane.read_coef(k) for k in range(256)]
    return case


def make_mode_change():
    a = segment(OQPSK, 6, seed=1101, tau=0.5)
    a8 = segment(PSK8, 3, seed=1102, first=False, tau=0.5)
    b = segment(PSK8, 4, seed=1103, tau=-0.5)
    c = segment(OQPSK, 4, seed=1104, tau=1.0)
    case = Case("mode_change",
                "Adaptation on. OQPSK segment; the mode changes to 8PSK over APB between its sixth and\n"
                "seventh blocks, timed from the data-slot grid seen at the ports, so the seventh block on\n"
                "is 8PSK and has no unwrap reference; then a new 8PSK segment start; the input stops, the\n"
                "lane drains, the mode returns to OQPSK while idle, and an OQPSK segment follows.")
    case.beats = a.beats + a8.beats + b.beats + c.beats
    case.start_lane(seed_coefs(), OQPSK, True)
    phase = case.open_phase(0)
    case.feed_to(phase, len(a.beats))
    case.lane.mode = PSK8
    case.feed_to(phase, len(a.beats) + len(a8.beats) + len(b.beats))
    case.after_idle()
    case.lane.mode = OQPSK
    case.feed_to(phase, len(case.beats))
    case.words.update(change_after_block=5, new_mode=PSK8, idle_mode=OQPSK,
                      idle_at=len(case.beats) - len(c.beats))
    case.notes.append(f"Segment C starts at input beat {len(case.beats) - len(c.beats)}; the bench pauses there.")
    return case


FIFO_SWEEP_POINTS = 12   # the bench's points over a soft word's crossing, half a lane cycle apart


def make_resets_min():
    streams = [segment(OQPSK if i % 2 == 0 else PSK8, 2, seed=1201 + i) for i in range(13)]
    case = Case("resets_min",
                "From a random start state. Phases 0 to 3 each follow resets at the specification's\n"
                "minimum length (both, rst_n alone, presetn alone, then each and both swept over 32\n"
                "cycles of an APB write), with an access in the first cycle after each, and stream one\n"
                "short segment (adaptation off) that must come out exactly. Phases 4 to 11 are each cut\n"
                "by rst_n at its minimum length at a different cycle of a soft beat's crossing to\n"
                "clk_fec; phase 12 must then come out whole. The phases after it serve the sweeps of the\n"
                "resets over a soft word's crossing.")
    # the sweeps over a soft word's crossing: one-block OQPSK segments, each cut by rst_n or by both
    # resets at a different point, then one saturated segment crossed by presetn alone
    fifo_points = 2 * FIFO_SWEEP_POINTS + 2
    streams += [segment(OQPSK, 1, seed=1301 + i) for i in range(fifo_points)]
    presetn_blocks = 12
    streams.append(segment(OQPSK, presetn_blocks, seed=1399, tau=-0.75))
    case.start_lane(seed_coefs(), OQPSK, False)
    for stream in streams:
        start = len(case.beats)
        case.beats.extend(stream.beats)
        case.reset()
        case.configure(stream.mode, False)
        phase = case.open_phase(start)
        case.feed_to(phase, len(case.beats))
    case.words.update(segments=13, fifo_points=fifo_points, presetn_blocks=presetn_blocks)
    case.notes.append(f"Phases 13 to {12 + fifo_points}: one block each, cut by rst_n alone ({FIFO_SWEEP_POINTS}"
                      f" points), by both resets ({FIFO_SWEEP_POINTS} points) and by each with the FIFO full. "
                      f"Phase {13 + fifo_points}: {presetn_blocks} blocks crossed by presetn alone.")
    return case


# full-scale and degenerate blocks

STEP = signal.STEP
IDENTITY = (np.full(256, 2048, dtype=np.int64), np.zeros(256, dtype=np.int64))
PULSE_SUM_LIMIT = 16     # |S| at the CORDIC's input, LSB, for a pulse block


def stream_beats(samples, n_blocks, tau=0):
    """complex 8-bit samples of a segment to beats: blocks of 256 overlapping by 64"""
    beats = []
    for b in range(n_blocks):
        beats.append(signal.header_word(tau, b == 0))
        beats.extend(signal.pack_beats(samples[STEP * b:STEP * b + signal.BLOCK]))
    return beats


def segment_length(n_blocks):
    return STEP * (n_blocks - 1) + signal.BLOCK


def pulse_samples(n_blocks, rng):
    """silence with one to four pairs of pulses in each block's valid part"""
    samples = np.zeros(segment_length(n_blocks), dtype=complex)
    for b in range(n_blocks):
        pairs = int(rng.integers(1, 5))
        where = rng.choice(np.arange(STEP * b + 70, STEP * b + 250), 2 * pairs, replace=False)
        for k in range(pairs):
            a = int(rng.integers(60, 126))
            c = int(np.floor(a / np.sqrt(2.0) + 0.5))
            samples[where[2 * k]] = a * 1j ** int(rng.integers(4))
            samples[where[2 * k + 1]] = complex(c, c) * 1j ** int(rng.integers(4))
    return samples


def noise_samples(n_blocks, rng, level=signal.SAMPLE_LIMIT):
    n = segment_length(n_blocks)
    return rng.integers(-level, level + 1, n) + 1j * rng.integers(-level, level + 1, n)


def tone_samples(n_blocks, cycles_per_block, phase):
    n = np.arange(segment_length(n_blocks))
    wave = signal.SAMPLE_LIMIT * np.exp(1j * (2 * np.pi * cycles_per_block * n / signal.BLOCK + phase))
    return np.clip(np.floor(wave.real + 0.5), -127, 127) + 1j * np.clip(np.floor(wave.imag + 0.5), -127, 127)


def block_input(samples, b):
    """the forward transform's input of block b of a segment"""
    part = samples[STEP * b:STEP * b + signal.BLOCK]
    shift = IQ_W - 8
    return (np.real(part).astype(np.int64) << shift), (np.imag(part).astype(np.int64) << shift)


def make_full_scale():
    """blocks outside the signal model, with adaptation off and the llr scale at 1"""
    from model import carrier, fft, perbin
    rng = np.random.default_rng(1501)
    n_pulse, n_noise, n_gain = 24, 6, 12
    pulses = pulse_samples(n_pulse, rng)
    loud = noise_samples(n_noise, rng)
    loud[STEP * 4:] = tone_samples(n_noise, 37.3, 0.4)[STEP * 4:]
    gained = noise_samples(n_gain, rng)
    gain = rng.uniform(1.2, 3.5, 256)
    turn = rng.uniform(0.0, 2.0 * np.pi, 256)
    gain_re = np.floor(2048.0 * gain * np.cos(turn) + 0.5).astype(np.int64)
    gain_im = np.floor(2048.0 * gain * np.sin(turn) + 0.5).astype(np.int64)

    case = Case("full_scale",
                "OQPSK, adaptation off, LLR scale 1, header tau 0, coefficients 1.0 in every bin.\n"
                f"{n_pulse} blocks of pulses whose fourth powers cancel in pairs, so that the power sum\n"
                "is a few LSB and the phase rests on the CORDIC's last rotations; then full-scale\n"
                "noise and a full-scale tone, which saturate the forward transform. The input pauses,\n"
                "the lane drains, every coefficient is rewritten with a gain of 1.2 to 3.5 at a random\n"
                f"phase (coef2.hex), and {n_gain} blocks of full-scale noise drive the per-bin product\n"
                "into both clamps.")
    case.beats = stream_beats(pulses, n_pulse) + stream_beats(loud, n_noise) + stream_beats(gained, n_gain)
    pause_at = BEATS * (n_pulse + n_noise)
    case.start_lane(IDENTITY, OQPSK, False, llr=1)
    case.lane.keep_samples = True
    phase = case.open_phase(0)
    case.feed_to(phase, pause_at)
    case.after_idle()
    words = seed_model.coef_words(gain_re, gain_im)
    for k in range(256):
        case.lane.write_coef(k, words[k])
    case.extra["coef2.hex"] = words
    case.feed_to(phase, len(case.beats))
    if len(phase.blk_last) != n_pulse + n_noise + n_gain:
        raise RuntimeError("full_scale: a block was lost in the model")

    # the pulse blocks' power sums, as the CORDIC sees them
    largest = 0
    for record in case.lane.blocks[:n_pulse]:
        s_acc, _ = carrier.power_sums(record["y_re"], record["y_im"], OQPSK, IQ_W)
        size = max(abs(s_acc.re >> carrier.CORDIC_DROP), abs(s_acc.im >> carrier.CORDIC_DROP))
        largest = max(largest, size)
    if largest > PULSE_SUM_LIMIT:
        raise RuntimeError(f"full_scale: a pulse block's power sum reaches {largest} LSB")
    # saturation in the forward transform
    clamps = {}
    for b in range(n_noise):
        stats = fft.Stats()
        fft.fft_fwd(*block_input(loud, b), IQ_W, stats=stats)
        for name, count in stats.stage.items():
            clamps[name] = clamps.get(name, 0) + count
    if clamps.get("bf 2", 0) == 0:
        raise RuntimeError("full_scale: the forward transform's delay-2 stage never saturates")
    # the per-bin product at its clamps and next to them
    low = edge = high = 0
    for b in range(n_gain):
        x_re, x_im = fft.fft_fwd(*block_input(gained, b), IQ_W)
        y_re, y_im, _, _ = perbin.perbin(x_re, x_im, 0, gain_re, gain_im, IQ_W)
        parts = np.concatenate([y_re, y_im])
        low += int(np.sum(parts == -256))
        high += int(np.sum(parts == 255))
        edge += int(np.sum((parts >= -255) & (parts <= -253)))
    if low == 0 or high == 0 or edge < 8:
        raise RuntimeError("full_scale: the per-bin product does not reach its clamps")
    case.notes += [
        f"Pulse blocks: the largest power sum at the CORDIC's input is {largest} LSB.",
        "Forward transform, saturated results in the full-scale blocks, by butterfly delay: "
        + ", ".join(f"{name} {count}" for name, count in clamps.items() if count) + ".",
        f"Per-bin product in the gain blocks: {low} parts at -256, {edge} at -255 to -253 and {high} "
        "at 255.",
    ]
    case.words.update(pause_at=pause_at, blocks_before=n_pulse + n_noise)
    return case


RUNS = {
    "workload": make_workload,
    "8psk_tau": make_8psk_tau,
    "oqpsk_phase": make_oqpsk_phase,
    "stalls": make_stalls,
    "full_scale": make_full_scale,
    "reset_lane": make_reset_lane,
    "reset_apb": make_reset_apb,
    "framing": make_framing,
    "coef_apb": make_coef_apb,
    "mode_change": make_mode_change,
    "resets_min": make_resets_min,
    "test_mode": make_test_mode,
}

# collision phases, each in a folder of its own inside its run's folder
PHASES = {}

collision_vectors.register(sys.modules[__name__])


def build(name, host=None):
    if host is None:
        return RUNS[name]().files()
    case = PHASES[host][name]()
    case.host = host
    return case.files()


def sync_folder(folder, files, subfolders, check, stale):
    """write the files into folder, or with check compare them, and drop what is made no more"""
    present = set(os.listdir(folder)) if os.path.isdir(folder) else set()
    leftover = sorted(present - set(files) - set(subfolders))
    if check:
        for fname, text in files.items():
            path = os.path.join(folder, fname)
            old = open(path).read() if os.path.exists(path) else ""
            if old != text:
                stale.append(path)
                diff = list(difflib.unified_diff(old.splitlines(), text.splitlines(), lineterm="", n=0))[:6]
                print(f"stale: {path}\n  " + "\n  ".join(diff))
        for extra in leftover:
            stale.append(os.path.join(folder, extra))
            print(f"not made any more: {os.path.join(folder, extra)}")
        return
    os.makedirs(folder, exist_ok=True)
    for fname in leftover:
        path = os.path.join(folder, fname)
        if os.path.isdir(path):
            for inner in os.listdir(path):
                os.remove(os.path.join(path, inner))
            os.rmdir(path)
        else:
            os.remove(path)
    for fname, text in files.items():
        with open(os.path.join(folder, fname), "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Write the top-level testbench's vectors.")
    parser.add_argument("--run", action="append", choices=sorted(RUNS), help="only this run (repeatable)")
    parser.add_argument("--check", action="store_true", help="fail if a written file differs from what is made now")
    parser.add_argument("--out", default=OUT, help="folder of the run folders")
    args = parser.parse_args()
    names = args.run or list(RUNS)
    stale = []
    if not args.run and os.path.isdir(args.out):
        # folders of runs that are made no more
        for folder in sorted(os.listdir(args.out)):
            path = os.path.join(args.out, folder)
            if folder in RUNS or not os.path.isdir(path):
                continue
            if args.check:
                stale.append(path)
                print(f"not a run any more: {path}")
            else:
                for fname in os.listdir(path):
                    os.remove(os.path.join(path, fname))
                os.rmdir(path)
                print(f"{folder}: removed")
    for name in names:
        phases = PHASES.get(name, {})
        folder = os.path.join(args.out, name)
        sync_folder(folder, build(name), phases, args.check, stale)
        for phase in phases:
            sync_folder(os.path.join(folder, phase), build(phase, host=name), [], args.check, stale)
        if not args.check:
            print(f"{name}: {folder}" + (f", with {', '.join(phases)}" if phases else ""))
    if stale:
        print(f"{len(stale)} file(s) or folder(s) differ from what {COMMAND} makes now")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
