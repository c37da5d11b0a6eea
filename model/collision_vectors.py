"""Vectors of the testbench's collision phases, written by model/vectors.py with the runs.

Each collision phase starts after both resets and streams single-block segments (and a few
short ones) at an idle lane, so that the bench can place each block's data slot to the cycle
and aim an APB access at one event of it. Its files are those of model/vectors.py, in a folder
of the phase's name inside the folder of the run that carries it (coef_apb carries
collide_coef and collide_apb, mode_change carries collide_regs and framing carries
collide_count). acc.hex holds the phase's access words, in the order that the bench makes the
accesses:

    collide_coef   bin, value pairs: A1 A3 A2 (segment 0), B1 (segment 1, value read), C1
                   (segment 2), D1 D2 (segment 3, D2 read); coef_end.hex the coefficients at the end
    collide_regs   LLR scales of segments 0 and 1 and the value written at each data slot's start;
                   coef_end.hex the coefficients at the end
    collide_count  the framing-error counts and blocks done that the bench reads
"""
import numpy as np

from model import seed as seed_model
from model import signal

BEATS = 129
BAD_HEADER = 0x00FE0000      # [31:17] not zero and not the segment-start form


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


def register(vectors):
    """Adds the collision phases to model/vectors.py's PHASES and RUN_WORDS."""
    OQPSK = vectors.OQPSK
    PSK8 = vectors.PSK8
    Case = vectors.Case
    segment = vectors.segment
    seed_coefs = vectors.seed_coefs

    def scaled(case, k, gain, offset):
        return seed_model.coef_words(np.array([int(case.lane.coef_re[k] * gain) + offset]),
                                     np.array([int(case.lane.coef_im[k] * gain) - offset]))[0]

    def singles(mode, count, seed, tau=0.5):
        return [segment(mode, 1, seed=seed + i, tau=tau * (1 if i % 2 == 0 else -1)) for i in range(count)]

    def make_collide_coef():
        segs = singles(OQPSK, 4, 1301)
        case = Case("collide_coef",
                    "OQPSK, four single-block segments at an idle lane, each data slot placed to the\n"
                    "cycle. Segment 0, adaptation on: a write presented in the cycle in which the data\n"
                    "slot reads its bin (A1), a write presented ten cycles before the update's pass\n"
                    "(A3), and a write presented in the cycle in which the update reads its bin (A2).\n"
                    "Segment 1: a read presented in the cycle in which the update reads its bin (B1).\n"
                    "Segment 2: a write on the update's read of its bin, then presetn while it waits\n"
                    "(C1). Segment 3, adaptation off: a write and a read on the reads of their bins.")
        for s in segs:
            case.beats.extend(s.beats)
        case.start_lane(seed_coefs(), OQPSK, True)
        phase = case.open_phase(0)
        bins = dict(A1=bitrev8(100), A3=bitrev8(200), A2=bitrev8(67), B1=bitrev8(30), C1=bitrev8(90),
                    D1=bitrev8(120), D2=bitrev8(180))
        acc = []

        case.feed_to(phase, BEATS)
        a1 = scaled(case, bins["A1"], 0.75, 3)
        a3 = scaled(case, bins["A3"], 1.25, -5)
        case.lane.write_coef(bins["A1"], a1)
        case.lane.write_coef(bins["A3"], a3)
        case.after_idle()
        a2 = scaled(case, bins["A2"], 0.5, 7)
        case.lane.write_coef(bins["A2"], a2)
        acc += [bins["A1"], a1, bins["A3"], a3, bins["A2"], a2]

        case.feed_to(phase, 2 * BEATS)
        case.after_idle()
        acc += [bins["B1"], case.lane.read_coef(bins["B1"])]

        case.feed_to(phase, 3 * BEATS)
        case.after_idle()
        c1 = scaled(case, bins["C1"], 0.875, 11)
        case.lane.write_coef(bins["C1"], c1)
        acc += [bins["C1"], c1]

        case.configure(OQPSK, False)
        case.feed_to(phase, 4 * BEATS)
        case.after_idle()
        d1 = scaled(case, bins["D1"], 1.125, -13)
        case.lane.write_coef(bins["D1"], d1)
        acc += [bins["D1"], d1, bins["D2"], case.lane.read_coef(bins["D2"])]

        case.extra["acc.hex"] = acc
        case.extra["coef_end.hex"] = [case.lane.read_coef(k) for k in range(256)]
        case.words.update(mu=case.lane.mu)
        return case

    def make_collide_regs():
        singles_a = singles(OQPSK, 4, 1401)
        pair = segment(OQPSK, 2, seed=1405, tau=1.0)
        three = segment(OQPSK, 3, seed=1406, tau=-1.0)
        case = Case("collide_regs",
                    "OQPSK, adaptation on. Segments 0 and 1, one block each: the LLR scale written so\n"
                    "that it takes effect in the first cycle of the data slot (not seen) and in the\n"
                    "cycle before (seen). Segment 2: CTRL written in the data slot, clearing adapt and\n"
                    "changing mu; the block still updates with its own. Segment 3 then has adaptation\n"
                    "off. Segment 4, two blocks at full rate: the mode written to 8PSK and back between\n"
                    "the two data slots, which keeps the unwrap reference. Segment 5, three blocks:\n"
                    "CTRL.enable cleared after the first data slot; its error slot and soft beats still\n"
                    "come, and the rest follow when the lane is enabled again.")
        for s in singles_a + [pair, three]:
            case.beats.extend(s.beats)
        case.start_lane(seed_coefs(), OQPSK, True)
        phase = case.open_phase(0)
        scales = [int(case.lane.llr_scale), 12, 5]

        case.feed_to(phase, BEATS)
        case.after_idle()
        case.lane.llr_scale = scales[1]
        case.lane.llr_scale = scales[2]
        case.feed_to(phase, 2 * BEATS)
        case.after_idle()

        case.feed_to(phase, 3 * BEATS)
        case.lane.adapt = False
        case.lane.mu = 9
        case.after_idle()
        case.feed_to(phase, 4 * BEATS)
        case.after_idle()

        case.lane.adapt = True
        case.lane.mu = vectors.lane_model.DEFAULT_MU[vectors.IQ_W]
        case.feed_to(phase, 6 * BEATS)
        case.after_idle()

        case.feed_to(phase, 7 * BEATS)
        case.after_idle()
        paused = [case.lane.read_coef(bitrev8(p)) for p in (10, 130)]
        case.feed_to(phase, 9 * BEATS)
        case.after_idle()

        case.extra["acc.hex"] = scales + paused
        case.extra["coef_end.hex"] = [case.lane.read_coef(k) for k in range(256)]
        case.words.update(mu=vectors.lane_model.DEFAULT_MU[vectors.IQ_W])
        return case

    def make_collide_count():
        segs = singles(OQPSK, 5, 1501)
        case = Case("collide_count",
                    "OQPSK, adaptation off, single-block segments at an idle lane. Segments 0 to 2 are\n"
                    "each followed by a corrupted header, placed in the cycle of a STATUS read, the\n"
                    "cycle before one, and the cycle of a STATUS write; BLOCKS is read and written in\n"
                    "the cycle in which a block is counted. Segments 3 and 4 with m_ready held low:\n"
                    "segment 4 waits for its credit with 47 free words and goes on at 48.")
        for i, s in enumerate(segs):
            case.beats.extend(s.beats)
            if i < 3:
                case.beats.append(BAD_HEADER)
        case.start_lane(seed_coefs(), OQPSK, False)
        phase = case.open_phase(0)
        counts = []
        case.feed_to(phase, len(case.beats))
        counts.append(case.lane.framing_errors)
        counts.append(case.lane.blocks_done)
        case.extra["acc.hex"] = counts
        return case

    def make_collide_apb():
        case = Case("collide_apb",
                    "No traffic. APB accesses back to back, at unaligned addresses, at the edges of the\n"
                    "map, to the read-only registers, and while the lane half is in reset or entering it.")
        case.start_lane(seed_coefs(), OQPSK, False)
        case.open_phase(0)
        return case

    vectors.PHASES.update(coef_apb=dict(collide_coef=make_collide_coef, collide_apb=make_collide_apb),
                          mode_change=dict(collide_regs=make_collide_regs),
                          framing=dict(collide_count=make_collide_count))
    vectors.RUN_WORDS.update(collide_coef=["mu"], collide_regs=["mu"])
