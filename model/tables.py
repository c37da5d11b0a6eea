import math

TWIDDLE_BITS = 14
SINCOS_BITS = 14
SINCOS_STEPS = 1024


def round_half_up(value):
    return int(math.floor(value + 0.5))


def twiddle(m):
    """cos and sin of 2*pi*m/256 in Q14"""
    angle = 2.0 * math.pi * (m % 256) / 256.0
    scale = 1 << TWIDDLE_BITS
    return round_half_up(scale * math.cos(angle)), round_half_up(scale * math.sin(angle))


def sincos(a):
    """cos and sin of 2*pi*a/1024 in Q14"""
    angle = 2.0 * math.pi * (a % SINCOS_STEPS) / SINCOS_STEPS
    scale = 1 << SINCOS_BITS
    return round_half_up(scale * math.cos(angle)), round_half_up(scale * math.sin(angle))


TWIDDLE_COS = [twiddle(m)[0] for m in range(256)]
TWIDDLE_SIN = [twiddle(m)[1] for m in range(256)]
SINCOS_COS = [sincos(a)[0] for a in range(SINCOS_STEPS)]
SINCOS_SIN = [sincos(a)[1] for a in range(SINCOS_STEPS)]


def angle_index(phi16):
    """table index of a 16-bit angle (65536 = one turn)"""
    return ((phi16 + 32) >> 6) & (SINCOS_STEPS - 1)
