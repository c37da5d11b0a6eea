import math

import numpy as np

MODE_OQPSK = 0
MODE_8PSK = 1

MANT_BITS = 12                 # mantissa of y^2, y^4, y^8
NORM_MAX = 4                   # largest renormalising shift after a squaring
EXP_BITS = 7                   # term exponent (sum of the shifts)
ACC_BITS = MANT_BITS + 8       # 192 terms of at most 2^(MANT_BITS-1)
T_MANT_BITS = 10               # mantissa of the stagger statistic's terms
T_ACC_BITS = T_MANT_BITS + 8   # 192 terms of at most 2^(T_MANT_BITS-1) after negation
CORDIC_DROP = 4                # sum bits below the CORDIC's input
CORDIC_ITER = 10               # micro-rotations for angle(S)
T_CORDIC_ITER = 6              # micro-rotations for angle(T)
ANGLE_BITS = 18                # CORDIC angle unit: 2^-18 turn
VALID_SAMPLES = 192


def cordic_constants(count=16, bits=ANGLE_BITS):
    """atan(2^-i) in 2^-bits turns, rounded half up"""
    return [int(math.floor(math.atan(2.0 ** -i) / (2.0 * math.pi) * (1 << bits) + 0.5))
            for i in range(count)]


ATAN = cordic_constants()


def order(mode):
    return 4 if mode == MODE_OQPSK else 8


def log2_order(mode):
    return 2 if mode == MODE_OQPSK else 3


def wrap(value, bits):
    """two's complement value of the low `bits` bits"""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def redundant_sign_bits(value, bits):
    """leading bits after the sign bit that equal it, in a `bits`-wide word (0 to bits-1)"""
    count = 0
    sign = (value >> (bits - 1)) & 1
    for position in range(bits - 2, -1, -1):
        if ((value >> position) & 1) != sign:
            break
        count += 1
    return count


def normalise_input(re, im, iq_w):
    """shift a W-bit sample left until one part has no redundant sign bit (lossless)"""
    shift = min(redundant_sign_bits(re, iq_w), redundant_sign_bits(im, iq_w))
    return re << shift, im << shift, shift


def square(re, im, bits):
    """complex square of a normalised `bits`-wide mantissa, renormalised to MANT_BITS"""
    width = 2 * bits + 1
    pre = re * re - im * im
    pim = 2 * re * im
    shift = min(redundant_sign_bits(pre & ((1 << width) - 1), width),
                redundant_sign_bits(pim & ((1 << width) - 1), width), NORM_MAX)
    drop = width - MANT_BITS
    return (pre << shift) >> drop, (pim << shift) >> drop, shift


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


class FloatAccumulator:
    """block floating-point sum: value = acc * 2^-exp, exp the smallest term exponent so far"""

    def __init__(self, bits):
        self.bits = bits
        self.re = 0
        self.im = 0
        self.exp = None

    def add(self, re, im, exp):
        if self.exp is None:
            self.re, self.im, self.exp = re, im, exp
        else:
            low = min(self.exp, exp)
            acc_shift = self.exp - low
            term_shift = exp - low
            self.re = (self.re >> acc_shift) + (re >> term_shift)
            self.im = (self.im >> acc_shift) + (im >> term_shift)
            self.exp = low
        if not (fits(self.re, self.bits) and fits(self.im, self.bits)):
            raise OverflowError("power sum outside its width")


def cordic_vector(x, y, iterations, negate, bits):
    """angle of (x, y), or of -(x, y) with negate, in 2^-18 turns"""
    half = 1 << (ANGLE_BITS - 1)
    if x >= 0:
        angle = half if negate else 0
    else:
        x, y = ~x, ~y
        angle = 0 if negate else half
    for i in range(iterations):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += ATAN[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= ATAN[i]
        if not (fits(x, bits + 2) and fits(y, bits + 2)):
            raise OverflowError("CORDIC outside its width")
    return angle & ((1 << ANGLE_BITS) - 1)


class CarrierState:
    """the unwrap reference: the last block's phase, valid after the first block"""

    def __init__(self):
        self.prev = 0
        self.valid = False


class FixedSum:
    """plain sum in a `bits`-wide register; raises where the hardware would wrap"""

    def __init__(self, bits):
        self.bits = bits
        self.re = 0
        self.im = 0

    def add(self, re, im):
        self.re += re
        self.im += im
        if not (fits(self.re, self.bits) and fits(self.im, self.bits)):
            raise OverflowError("stagger sum outside its width")


def power_sums(y_re, y_im, mode, iq_w):
    """the power sum S (a FloatAccumulator) and the stagger statistic T (a FixedSum)"""
    s_acc = FloatAccumulator(ACC_BITS)
    t_acc = FixedSum(T_ACC_BITS)
    for j in range(VALID_SAMPLES):
        if mode == MODE_8PSK and j % 2:
            continue
        m_re, m_im, n0 = normalise_input(int(y_re[j]), int(y_im[j]), iq_w)
        q1_re, q1_im, n1 = square(m_re, m_im, iq_w)
        t_re = q1_re >> (MANT_BITS - T_MANT_BITS)
        t_im = q1_im >> (MANT_BITS - T_MANT_BITS)
        if j % 2:
            t_re, t_im = -t_re, -t_im
        t_acc.add(t_re, t_im)
        q2_re, q2_im, n2 = square(q1_re, q1_im, MANT_BITS)
        exp = n2 + 2 * n1 + 4 * n0
        if mode == MODE_8PSK:
            q2_re, q2_im, n3 = square(q2_re, q2_im, MANT_BITS)
            exp = n3 + 2 * exp
        s_acc.add(q2_re, q2_im, exp)
    return s_acc, t_acc


def close(s_acc, t_acc, mode, no_ref, state):
    """atan2, divide by M, unwrap or resolve; updates state"""
    m = log2_order(mode)
    angle_s = cordic_vector(s_acc.re >> CORDIC_DROP, s_acc.im >> CORDIC_DROP, CORDIC_ITER, True,
                            ACC_BITS - CORDIC_DROP)
    phi_hat = (wrap(angle_s, ANGLE_BITS) >> (ANGLE_BITS - 16 + m)) & 0xFFFF
    angle_t = cordic_vector(t_acc.re, t_acc.im, T_CORDIC_ITER, False, T_ACC_BITS)
    angle_t16 = angle_t >> (ANGLE_BITS - 16)
    stagger = wrap(angle_t16 - 2 * phi_hat, 16)
    keep = -(1 << 14) <= stagger < (1 << 14)
    if not no_ref and state.valid:
        step = wrap(phi_hat - state.prev, 16 - m)
        phi = (state.prev + step) & 0xFFFF
    elif mode == MODE_OQPSK:
        phi = phi_hat if keep else (phi_hat + (1 << 14)) & 0xFFFF
    else:
        phi = phi_hat
    state.prev = phi
    state.valid = True
    return dict(phi=phi, phi_hat=phi_hat, angle_s=angle_s, angle_t=angle_t, keep=keep)


def estimate_detail(y_re, y_im, mode, no_ref, state, iq_w):
    s_acc, t_acc = power_sums(y_re, y_im, mode, iq_w)
    detail = close(s_acc, t_acc, mode, no_ref, state)
    detail.update(s=(s_acc.re, s_acc.im, s_acc.exp), t=(t_acc.re, t_acc.im))
    return detail


def estimate(y_re, y_im, mode, no_ref, state, iq_w):
    """carrier phase of one block in 16-bit turns; y are the 192 valid samples (W-bit ints)"""
    return estimate_detail(y_re, y_im, mode, no_ref, state, iq_w)["phi"]


def phase_to_turns16(radians):
    return int(math.floor(radians / (2.0 * math.pi) * 65536.0 + 0.5)) & 0xFFFF


def turns16_to_radians(phi16):
    return wrap(phi16, 16) * 2.0 * math.pi / 65536.0


def float_estimate(y, mode):
    """floating-point reference: angle(-sum y^M) / M in radians (principal value)"""
    y = np.asarray(y, dtype=complex)
    if mode == MODE_8PSK:
        y = y[0::2]
    total = np.sum(y ** order(mode))
    return float(np.angle(-total)) / order(mode)
