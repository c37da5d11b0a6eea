import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import fft, lane, seed, signal, study  # noqa: E402

OQPSK = signal.MODE_OQPSK
PSK8 = signal.MODE_8PSK


class ProbeUnits:
    """stand-in units for the control flow: pass data through and record what they are given"""

    exact = True

    def __init__(self):
        self.seen_coef = []
        self.taus = []
        self.no_ref = []
        self.modes = []
        self.landed = []
        self.first_samples = []

    def samples(self, re8, im8):
        self.first_samples.append((int(re8[0]), int(im8[0])))
        return np.asarray(re8), np.asarray(im8)

    def fwd(self, re, im):
        return re, im

    def inv(self, re, im):
        return re, im

    def perbin(self, x_re, x_im, tau, coef_re, coef_im):
        self.seen_coef.append(int(coef_re[5]))
        self.taus.append(tau)
        return x_re, x_im, x_re, x_im

    def update(self, coef_re, coef_im, z_re, z_im, e_re, e_im, mu, adapt):
        self.landed.append((mu, adapt))
        if not adapt:
            return coef_re, coef_im
        return coef_re + 1, coef_im

    def carrier_state(self):
        return object()

    def carrier(self, y_re, y_im, mode, no_ref, state):
        self.no_ref.append(no_ref)
        self.modes.append(mode)
        return 0

    def slice(self, y_re, y_im, phi, mode, llr_scale):
        beats = [(j << 16) | (1 << 31 if j == 0 else 0) for j in range(lane.SOFT_BEATS)]
        return beats, np.zeros(96), np.zeros(96)

    def error_stream(self, err_re, err_im, phi, mode):
        return np.zeros(256), np.zeros(256)

    def llrs(self, soft):
        return lane.soft_to_llrs(soft)


def block(tau=0, start=False, fill=0):
    """a header and 128 sample beats whose first sample is (fill, 0)"""
    beats = [signal.header_word(tau, start)]
    beats += [fill & 0xFF] + [0] * (lane.BEATS_PER_BLOCK - 1)
    return beats


def probe_lane(lag=2):
    units = ProbeUnits()
    run = lane.Lane(10, units=units, lag=lag)
    run.enable = True
    run.adapt = True
    return run, units


# headers and framing

@pytest.mark.parametrize("word, kind", [
    (0x8001_0000, "marked"),
    (0x8001_FFFF, "marked"),
    (0x0000_1234, "plain"),
    (0x0001_1234, "plain"),        # [31:17] = 0 with the segment flag: a valid start while framed
    (0x8000_0000, "bad"),          # marker without [16]
    (0x8003_0000, "bad"),          # marker with [23:17] not zero
    (0x0002_0000, "bad"),
    (0x7F01_0000, "bad"),
    (0xFFFF_FFFF, "bad"),
])
def test_header_classes(word, kind):
    assert lane.classify_header(word) == kind


def test_after_reset_only_a_marked_header_opens_a_block():
    run, units = probe_lane()
    taken = run.feed(block(tau=7, start=False, fill=1) + block(tau=9, start=True, fill=2))
    assert taken == 2 * 129
    assert units.taus == [9]
    assert units.first_samples == [(2, 0)]
    assert run.framing_errors == 0


def test_a_bad_header_is_counted_and_beats_are_discarded_until_a_marked_header():
    run, units = probe_lane()
    stream = block(1, True, 1) + [0x0004_0000] + [0x0001_0000] * 10 + block(2, False, 2)
    stream += block(3, True, 3) + block(4, False, 4)
    run.feed(stream)
    assert run.framing_errors == 1
    assert units.taus == [1, 3, 4]
    assert units.no_ref == [True, True, False]
    assert run.blocks_done == 3


def test_the_framing_error_count_wraps_at_16_bits():
    run, _ = probe_lane()
    run.framing_errors = 0xFFFF
    run.feed(block(0, True) + [0xFFFF_FFFF])
    assert run.framing_errors == 0


def test_a_reset_in_mid_block_loses_the_block_and_framing():
    run, units = probe_lane()
    run.feed(block(1, True, 1)[:61])
    run.reset()
    run.enable = True
    run.feed(block(2, True, 2)[61:] + block(3, False, 3) + block(4, True, 4))
    assert units.taus == [4]


def test_a_disabled_lane_takes_no_beats():
    run, units = probe_lane()
    run.enable = False
    assert run.feed(block(0, True)) == 0
    assert units.taus == []


def test_the_reference_is_dropped_at_segment_start_and_mode_change():
    run, units = probe_lane()
    run.feed(block(0, True) + block(0, False))
    run.mode = PSK8
    run.feed(block(0, False) + block(0, False))
    run.feed(block(0, True))
    assert units.no_ref == [True, False, True, False, True]
    assert units.modes == [OQPSK, OQPSK, PSK8, PSK8, PSK8]


def test_soft_beats_are_collected_in_order():
    run, _ = probe_lane()
    run.feed(block(0, True) + block(0, False))
    assert len(run.soft) == 96
    assert run.soft[0] >> 31 == 1 and run.soft[48] >> 31 == 1 and run.soft[1] >> 31 == 0


# coefficient lag and apb

@pytest.mark.parametrize("lag, seen", [
    (2, [0, 0, 1, 2, 3, 4]),
    (1, [0, 1, 2, 3, 4, 5]),
    ([1, 1, 2, 2, 3, 1], [0, 1, 1, 2, 2, 5]),
])
def test_a_block_sees_the_updates_of_blocks_up_to_its_lag(lag, seen):
    run, units = probe_lane(lag)
    run.feed(block(0, True) + block(0, False) * 5)
    assert units.seen_coef == seen


def test_a_lag_list_cannot_take_back_an_update():
    run, _ = probe_lane([1, 1, 3])
    with pytest.raises(ValueError):
        run.feed(block(0, True) + block(0, False) * 2)


def test_updates_land_on_an_apb_write_made_between_blocks():
    run, units = probe_lane(2)
    run.feed(block(0, True) + block(0, False))
    run.write_coef(5, 0x0000_0100)
    run.feed(block(0, False))
    assert units.seen_coef == [0, 0, 0x101]
    assert run.read_coef(5) == 0x101
    run.idle()
    assert run.read_coef(5) == 0x103


def test_adaptation_off_leaves_the_coefficients_and_mu_is_taken_per_block():
    run, units = probe_lane(1)
    run.adapt = False
    run.mu = 7
    run.feed(block(0, True) + block(0, False))
    run.idle()
    assert units.seen_coef == [0, 0]
    assert units.landed == [(7, False), (7, False)]


def test_reset_keeps_the_coefficients_and_drops_updates_in_flight():
    run, units = probe_lane(2)
    run.write_coef(5, 0xFFFF_0010)
    run.feed(block(0, True) + block(0, False))
    run.reset()
    assert (run.enable, run.mode, run.adapt) == (False, OQPSK, False)
    assert run.mu == lane.DEFAULT_MU[10] and run.llr_scale == lane.DEFAULT_LLR_SCALE[10]
    run.idle()
    assert run.read_coef(5) == 0xFFFF_0010
    assert run.blocks_done == 0 and run.framing_errors == 0


def test_coefficient_words_are_signed_q11():
    run, _ = probe_lane()
    run.write_coef(3, 0x8000_7FFF)
    assert (run.coef_re[3], run.coef_im[3]) == (32767, -32768)
    assert run.read_coef(3) == 0x8000_7FFF


def test_soft_beat_decoding():
    word = (1 << 31) | (1 << 30) | ((-15 & 31) << 25) | (3 << 20) | (15 << 15) | ((-1 & 31) << 10) | (7 << 5) | 2
    first, second, mode, head = lane.decode_soft_beat(word)
    assert first == (2, 7, -1) and second == (15, 3, -15) and mode == 1 and head == 1


# algorithm in floating point

def float_run(beats, iq_w, mode, coefs, adapt=True, err_shift=None, mu=None, **kw):
    """the floating-point reference with the transforms' gains of the specification's schedule"""
    g = lane.ERR_SHIFT[iq_w] if err_shift is None else err_shift
    units = study.ScaledFloatUnits(iq_w, None, seed.AMPLITUDE[iq_w], g)
    return lane.run(beats, iq_w=iq_w, mode=mode, coefs=coefs, adapt=adapt, mu=mu, units=units, **kw)


def symbol_errors(run, st, first_block=0):
    """symbol errors of the LLR signs against the sent symbols, best over the carrier's rotations"""
    llrs = np.concatenate([np.asarray(run.units.llrs(b["soft"]), float) for b in run.blocks[first_block:]])
    bits = (llrs < 0).astype(np.int64)
    lo = st.first + 96 * first_block
    sent = st.bits[lo:lo + len(bits)]
    if st.mode == OQPSK:
        flips = (np.array([0, 0, 0]), np.array([1, 1, 0]))
    else:
        flips = None
    if flips is not None:
        return min(int(np.sum(np.any((bits[:, :2] ^ f[:2]) != sent[:, :2], axis=1))) for f in flips)
    inverse = np.zeros(8, dtype=np.int64)
    for m in range(8):
        inverse[signal.gray8(m)] = m
    got = inverse[bits[:, 0] | (bits[:, 1] << 1) | (bits[:, 2] << 2)]
    want = inverse[sent[:, 0] | (sent[:, 1] << 1) | (sent[:, 2] << 2)]
    return min(int(np.sum((got - want - r) % 8 != 0)) for r in range(8))


def block_mer(run, a):
    return [10 * math.log10(a * a / np.mean(np.asarray(b["err_re"], float) ** 2
                                            + np.asarray(b["err_im"], float) ** 2))
            for b in run.blocks]


@pytest.mark.parametrize("mode, phase", [(OQPSK, 0.0), (OQPSK, math.pi / 2), (OQPSK, 3 * math.pi / 4),
                                         (PSK8, 0.3), (PSK8, -2.0)])
@pytest.mark.parametrize("tau", [-16.0, -7.3, 8.6, 16.0])
def test_reference_recovers_every_symbol_across_the_tau_range(mode, phase, tau):
    st = signal.make_stream(mode, 3, es_n0_db=None, tau=tau, phase=phase)
    run = float_run(st.beats, 10, mode, seed.seed(10), adapt=False)
    assert len(run.blocks) == 3
    assert symbol_errors(run, st) == 0


def test_a_seed_without_delay_wraps_the_last_symbols_at_tau_minus_8():
    """the case the 32-sample delay exists for: centred on tap 0, tau = -8 samples loses symbols"""
    st = signal.make_stream(PSK8, 3, es_n0_db=None, tau=-8.0, phase=0.3)
    good = float_run(st.beats, 10, PSK8, seed.seed(10), adapt=False)
    bad = float_run(st.beats, 10, PSK8, seed.seed(10, delay=0), adapt=False)
    assert symbol_errors(good, st) == 0
    shifted = signal.Stream(st.mode, st.samples, st.beats, st.block_tau, st.bits, st.symbols,
                            st.first + 16, st.params)
    assert symbol_errors(bad, shifted) >= 6


@pytest.mark.parametrize("mode, tau", [(OQPSK, -12.5), (PSK8, 9.25)])
def test_reference_converges_on_the_dispersive_channel(mode, tau):
    st = signal.make_stream(mode, 80, es_n0_db=25.0, tau=tau, tau_error=0.3,
                            channel=signal.DISPERSIVE, phase=0.3, freq=2e-5)
    run = float_run(st.beats, 12, mode, seed.seed(12))
    mer = block_mer(run, seed.AMPLITUDE[12])
    assert np.mean(mer[:3]) < 11.0
    assert np.mean(mer[-10:]) > 20.0
    assert symbol_errors(run, st, 60) == 0


def test_the_seed_puts_the_symbols_at_a_for_the_schedule():
    # the seed's scale follows the transforms' gains: the schedule's 2^-(5 + 3) against the
    # all-halving 2^-16, 256 times the coefficient for the same A
    for w in (9, 12):
        chosen = np.abs(seed.seed_spectrum(w)).max()
        halving = np.abs(seed.seed_spectrum(w, schedule=fft.ALL_HALVE)).max()
        assert halving / chosen == pytest.approx(256.0)
    st = signal.make_stream(PSK8, 3, es_n0_db=None, tau=2.0, phase=0.0)
    run = float_run(st.beats, 9, PSK8, seed.seed(9), adapt=False, keep_samples=True)
    y = np.concatenate([b["y_re"] + 1j * b["y_im"] for b in run.blocks])
    assert np.mean(np.abs(y[0::2])) == pytest.approx(seed.AMPLITUDE[9], rel=0.02)


def test_the_adaptation_rate_is_the_same_at_every_width():
    # mu = 2 IQ_W - 13 with ERR_SHIFT 2: the reference converges alike at IQ_W 9 and 12, and a
    # step 8 times smaller has not converged in the same 40 blocks
    st = signal.make_stream(PSK8, 40, es_n0_db=25.0, tau=-12.5, tau_error=0.3,
                            channel=signal.DISPERSIVE, phase=0.3)
    curves = {w: block_mer(float_run(st.beats, w, PSK8, seed.seed(w)), seed.AMPLITUDE[w])
              for w in (9, 12)}
    assert np.max(np.abs(np.array(curves[9]) - np.array(curves[12]))) < 0.5
    slow = float_run(st.beats, 9, PSK8, seed.seed(9), mu=lane.DEFAULT_MU[9] + 3)
    assert np.mean(curves[9][-10:]) > 20.0
    assert np.mean(block_mer(slow, seed.AMPLITUDE[9])[-10:]) < np.mean(curves[9][-10:]) - 3.0


# bit-exact

def fixed_units_or_skip(iq_w):
    try:
        return lane.FixedUnits(iq_w)
    except ImportError as error:
        pytest.skip(f"unit model missing: {error}")


def test_the_slicer_model_carries_the_specified_constants():
    units = fixed_units_or_skip(10)
    from model import derot
    for w in (9, 10, 11, 12):
        assert derot.amplitude(w) == seed.AMPLITUDE[w], "A differs from the specification's"
        assert derot.err_shift(w) == lane.ERR_SHIFT[w], "ERR_SHIFT differs from the specification's"
    assert units.derot is derot


@pytest.mark.parametrize("iq_w", [9, 10, 12])
@pytest.mark.parametrize("mode, phase, tau", [(OQPSK, math.pi / 2, -16.0), (OQPSK, 3 * math.pi / 4, 16.0),
                                              (PSK8, 0.3, 16.0), (PSK8, -1.0, -16.0)])
def test_bit_exact_lane_recovers_every_symbol(iq_w, mode, phase, tau):
    units = fixed_units_or_skip(iq_w)
    st = signal.make_stream(mode, 3, es_n0_db=None, tau=tau, phase=phase)
    run = lane.run(st.beats, iq_w=iq_w, mode=mode, coefs=seed.seed(iq_w), adapt=False, units=units)
    assert len(run.soft) == 3 * 48
    assert all((w >> 30) & 1 == mode for w in run.soft)
    assert [(w >> 31) & 1 for w in run.soft[:49]] == [1] + [0] * 47 + [1]
    assert symbol_errors(run, st) == 0


@pytest.mark.parametrize("mode", [OQPSK, PSK8])
def test_bit_exact_precision_at_iq_w_9(mode):
    # noise-free mer is 27.5 / 28.0 db with the schedule and 11.9 / 11.7 db with every
    # butterfly halving
    fixed_units_or_skip(9)
    assert study.noise_free_mer(study.CHOSEN, 9, mode) > 26.5
    assert study.noise_free_mer(study.ALL_HALVING, 9, mode) < 13.0


def test_bit_exact_lane_is_repeatable_and_adapts():
    units = fixed_units_or_skip(9)
    st = signal.make_stream(PSK8, 60, es_n0_db=25.0, tau=-12.5, tau_error=0.3,
                            channel=signal.DISPERSIVE, phase=0.3, freq=2e-5)
    first = lane.run(st.beats, iq_w=9, mode=PSK8, coefs=seed.seed(9), units=units)
    second = lane.run(st.beats, iq_w=9, mode=PSK8, coefs=seed.seed(9), units=lane.FixedUnits(9))
    assert first.soft == second.soft
    assert np.array_equal(first.coef_re, second.coef_re)
    mer = block_mer(first, seed.AMPLITUDE[9])
    assert np.mean(mer[-10:]) > np.mean(mer[:3]) + 8.0
    assert first.coef_re.dtype == np.int64
