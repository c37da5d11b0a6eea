import math

import numpy as np
import pytest

from model import carrier as car
from model import derot
from model.gen_carrier_cases import synthetic_samples

OQPSK = car.MODE_OQPSK
PSK8 = car.MODE_8PSK


def block(mode, phase, es_n0, scale, iq_w, rng):
    re, im, sym = synthetic_samples(mode, phase, es_n0, derot.amplitude(iq_w) * scale, iq_w, rng)
    return re[64:], im[64:], sym[32:32 + 96]


def folded(err, period):
    return (err + period / 2) % period - period / 2


@pytest.mark.parametrize("iq_w", [10, 12])
@pytest.mark.parametrize("mode", [OQPSK, PSK8])
@pytest.mark.parametrize("es_n0,scale,limit_deg", [(None, 1.5, 0.15), (None, 0.3, 0.15),
                                                   (None, 2.5, 0.15), (12.0, 1.5, 1.0)])
def test_phase_hat_follows_floating_point(iq_w, mode, es_n0, scale, limit_deg):
    rng = np.random.default_rng(100 * iq_w + 10 * mode + int(scale * 3))
    period = 2 * math.pi / car.order(mode)
    errors = []
    for phase in np.linspace(-math.pi, math.pi, 37):
        re, im, _ = block(mode, phase, es_n0, scale, iq_w, rng)
        detail = car.estimate_detail(re, im, mode, True, car.CarrierState(), iq_w)
        exact = car.float_estimate(re + 1j * im, mode)
        errors.append(folded(car.turns16_to_radians(detail["phi_hat"]) - exact, period))
    errors = np.degrees(np.abs(errors))
    assert errors.max() < limit_deg
    assert np.sqrt(np.mean(errors ** 2)) < limit_deg / 2


@pytest.mark.parametrize("iq_w", [10, 12])
@pytest.mark.parametrize("degrees", [0, 30, 45, 90, 135, 180, -45, -90, -135, 170])
def test_oqpsk_start_leaves_only_a_half_turn(iq_w, degrees):
    """without a reference the OQPSK phase is right or half a turn off, never a quarter"""
    rng = np.random.default_rng(iq_w * 1000 + degrees)
    for _ in range(4):
        re, im, sym = block(OQPSK, math.radians(degrees), 14.0, 1.5, iq_w, rng)
        phi = car.estimate(re, im, OQPSK, True, car.CarrierState(), iq_w)
        err = folded(car.turns16_to_radians(phi) - math.radians(degrees), math.pi)
        assert abs(math.degrees(err)) < 6.0
        # and the slicer then sees I on the even samples and Q on the odd ones
        beats, _, _ = derot.derot_slice(re, im, phi, OQPSK, 16, iq_w)
        b0 = np.array([(int(beats[k // 2]) >> (15 * (k % 2))) & 0x1F for k in range(96)])
        b1 = np.array([(int(beats[k // 2]) >> (15 * (k % 2) + 5)) & 0x1F for k in range(96)])
        bit0 = b0 >= 16
        bit1 = b1 >= 16
        sent0 = sym.real < 0
        sent1 = sym.imag < 0
        flip = bit0[0] != sent0[0]
        assert np.array_equal(bit0 ^ flip, sent0)
        assert np.array_equal(bit1 ^ flip, sent1)


def test_stagger_statistic_points_at_twice_the_phase():
    rng = np.random.default_rng(7)
    for degrees in range(-170, 180, 20):
        re, im, _ = block(OQPSK, math.radians(degrees), None, 1.5, 10, rng)
        detail = car.estimate_detail(re, im, OQPSK, True, car.CarrierState(), 10)
        half = car.wrap(detail["angle_t"] >> 2, 16) * 180.0 / 65536.0
        assert abs(folded(half - degrees, 180.0)) < 8.0


@pytest.mark.parametrize("mode,step_deg", [(OQPSK, 20.0), (OQPSK, -37.0), (PSK8, 9.0), (PSK8, -17.0)])
def test_unwrap_tracks_a_drifting_phase(mode, step_deg):
    """within pi/M a block, the unwrapped phase follows the drift through several turns"""
    iq_w = 10
    rng = np.random.default_rng(int(abs(step_deg) * 10) + mode)
    state = car.CarrierState()
    offset = None
    start = 30.0
    for b in range(50):
        truth = math.radians(start + step_deg * b)
        re, im, _ = block(mode, truth, 16.0, 1.5, iq_w, rng)
        phi = car.estimate(re, im, mode, b == 0, state, iq_w)
        err = math.degrees(folded(car.turns16_to_radians(phi) - truth, 2 * math.pi))
        if offset is None:
            offset = err
        assert abs(folded(err - offset, 360.0)) < 6.0


def test_unwrap_rules():
    state = car.CarrierState()
    rng = np.random.default_rng(3)
    re, im, _ = block(PSK8, math.radians(10), None, 1.5, 10, rng)
    car.estimate(re, im, PSK8, True, state, 10)
    assert state.valid
    # 40 degrees on 8PSK is 5 away from -5 mod 45: a reference keeps the phase within 22.5
    state.prev = car.phase_to_turns16(math.radians(-50))
    re, im, _ = block(PSK8, math.radians(40), None, 1.5, 10, rng)
    phi = car.estimate(re, im, PSK8, False, state, 10)
    assert abs(math.degrees(car.turns16_to_radians(phi)) + 50) < 1.0
    # no_ref ignores it
    state.prev = car.phase_to_turns16(math.radians(-50))
    phi = car.estimate(re, im, PSK8, True, state, 10)
    assert abs(math.degrees(car.turns16_to_radians(phi)) + 5) < 1.0


@pytest.mark.parametrize("iq_w", [9, 10, 11, 12])
@pytest.mark.parametrize("mode", [OQPSK, PSK8])
def test_extremes_stay_within_the_rtl_widths(iq_w, mode):
    """full scale, saturated, tiny and all-zero blocks raise no overflow in any width"""
    low = -(1 << (iq_w - 1))
    high = (1 << (iq_w - 1)) - 1
    cases = [
        (np.full(192, low), np.full(192, low)),
        (np.full(192, high), np.full(192, low)),
        (np.tile([low, high], 96), np.tile([high, low], 96)),
        (np.zeros(192, dtype=np.int64), np.zeros(192, dtype=np.int64)),
        (np.tile([1, 0, -1, 0], 48), np.tile([0, 1, 0, -1], 48)),
    ]
    rng = np.random.default_rng(iq_w)
    cases.append((rng.integers(low, high + 1, 192), rng.integers(low, high + 1, 192)))
    for re, im in cases:
        phi = car.estimate(re, im, mode, True, car.CarrierState(), iq_w)
        assert 0 <= phi < 65536


def test_power_chain_keeps_the_weight():
    """a sample twice as large weighs 2^M times as much: the exponent carries the magnitude"""
    big = car.power_sums(np.r_[[64], np.zeros(191, dtype=np.int64)], np.zeros(192, dtype=np.int64),
                         OQPSK, 10)[0]
    small = car.power_sums(np.r_[[32], np.zeros(191, dtype=np.int64)], np.zeros(192, dtype=np.int64),
                           OQPSK, 10)[0]
    assert big.re == small.re and big.exp == small.exp - 4


def test_cordic_angle_of_axes():
    quarter = 1 << (car.ANGLE_BITS - 2)
    for (x, y), want in [((1000, 0), 0), ((0, 1000), quarter), ((-1000, 0), 2 * quarter),
                         ((0, -1000), 3 * quarter), ((700, 700), quarter // 2)]:
        got = car.cordic_vector(x, y, 10, False, 16)
        assert abs(car.wrap(got - want, car.ANGLE_BITS)) < 200
        neg = car.cordic_vector(x, y, 10, True, 16)
        assert abs(car.wrap(neg - want - 2 * quarter, car.ANGLE_BITS)) < 200
