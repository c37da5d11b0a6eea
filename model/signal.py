import math
from dataclasses import dataclass, field

import numpy as np

SAMPLES_PER_SYMBOL = 2
BLOCK = 256
OVERLAP = 64
STEP = BLOCK - OVERLAP            # 192 new samples, 96 symbols a block
SYMBOLS_PER_BLOCK = STEP // SAMPLES_PER_SYMBOL
ROLL_OFF = 0.35
TX_HALF_SPAN = 16                 # transmit pulse, samples each side (8 symbols)
SEED_DELAY = 32                   # where the seed's response peaks, in taps
TAU_UNITS = 1024                  # header tau is in 1/1024 sample
SAMPLE_LIMIT = 127
DEFAULT_LEVEL = 40.0              # signal RMS (complex) in 8-bit steps, 10 dB under 127

MODE_OQPSK = 0
MODE_8PSK = 1

SEGMENT_MARK = 0x80


def rrc(t, roll_off=ROLL_OFF, period=SAMPLES_PER_SYMBOL):
    """root-raised-cosine pulse at times t (samples); p(0) = 1 - b + 4 b / pi"""
    x = np.atleast_1d(np.asarray(t, dtype=float)) / period
    b = roll_off
    out = np.empty_like(x)
    centre = np.abs(x) < 1e-9
    edge = np.abs(np.abs(x) - 1.0 / (4.0 * b)) < 1e-9
    rest = ~(centre | edge)
    out[centre] = 1.0 - b + 4.0 * b / math.pi
    out[edge] = b / math.sqrt(2.0) * ((1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * b))
                                      + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * b)))
    xr = x[rest]
    out[rest] = ((np.sin(math.pi * xr * (1.0 - b)) + 4.0 * b * xr * np.cos(math.pi * xr * (1.0 + b)))
                 / (math.pi * xr * (1.0 - (4.0 * b * xr) ** 2)))
    return out


def pulse_energy():
    """sum of p(n)^2 over the transmit pulse's sample grid (any fractional offset)"""
    n = np.arange(-TX_HALF_SPAN, TX_HALF_SPAN + 1)
    return float(np.sum(rrc(n) ** 2))


# symbols and labels

def gray8(m):
    return m ^ (m >> 1)


def psk8_point(m):
    return np.exp(1j * np.pi * (2 * np.asarray(m) + 1) / 8.0)


def bits_to_symbols(bits, mode):
    """bits: (n, 3) array of (b0, b1, b2)"""
    bits = np.asarray(bits, dtype=np.int64)
    if mode == MODE_OQPSK:
        return (1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])
    label = bits[:, 0] | (bits[:, 1] << 1) | (bits[:, 2] << 2)
    inverse = np.zeros(8, dtype=np.int64)
    for m in range(8):
        inverse[gray8(m)] = m
    return psk8_point(inverse[label])


def random_bits(count, mode, rng):
    bits = rng.integers(0, 2, size=(count, 3), dtype=np.int64)
    if mode == MODE_OQPSK:
        bits[:, 2] = 0
    return bits


# channel

@dataclass
class Channel:
    """multipath channel: (delay in samples, complex gain) per path, main path at delay 0"""
    paths: list = field(default_factory=lambda: [(0.0, 1.0)])

    def normalised(self):
        power = sum(abs(g) ** 2 for _, g in self.paths)
        scale = 1.0 / math.sqrt(power)
        return [(d, g * scale) for d, g in self.paths]

    def spread(self):
        delays = [d for d, _ in self.paths]
        return min(delays), max(delays)


FLAT = Channel()
# two echoes, 1.5 and 3 samples late, at -12 and -20 dB
DISPERSIVE = Channel([(0.0, 1.0), (1.5, 0.25 * np.exp(1j * 0.9)), (3.0, 0.1 * np.exp(-1j * 2.1))])


# stream

@dataclass
class Stream:
    """generated segment: beats with headers, and what the lane should recover"""
    mode: int
    samples: np.ndarray           # complex, integer-valued 8-bit samples
    beats: list                   # uint32 beats: per block a header and 128 sample beats
    block_tau: list               # header tau of each block, 1/1024 sample
    bits: np.ndarray              # (count, 3) bits of every symbol sent, b0 b1 b2
    symbols: np.ndarray           # ideal complex symbols, same order
    first: int                    # index in bits of symbol 0, the first one block 0 returns
    params: dict

    def block_bits(self, block):
        """bits of the 96 symbols that a block returns, in output order"""
        lo = self.first + SYMBOLS_PER_BLOCK * block
        return self.bits[lo:lo + SYMBOLS_PER_BLOCK]


def header_word(tau, segment_start):
    """header beat: tau in [15:0]; a segment start also carries bit 16 and 0x80 in [31:24]"""
    word = int(tau) & 0xFFFF
    if segment_start:
        word |= (SEGMENT_MARK << 24) | (1 << 16)
    return word


def pack_beats(samples):
    """complex 8-bit samples (even count) to 32-bit sample beats"""
    re = np.asarray(np.real(samples), dtype=np.int64) & 0xFF
    im = np.asarray(np.imag(samples), dtype=np.int64) & 0xFF
    words = re[0::2] | (im[0::2] << 8) | (re[1::2] << 16) | (im[1::2] << 24)
    return [int(w) for w in words]


def unpack_beat(word):
    """sample beat to two complex samples (signed 8-bit parts)"""
    def s8(v):
        v &= 0xFF
        return v - 256 if v >= 128 else v
    return (complex(s8(word), s8(word >> 8)), complex(s8(word >> 16), s8(word >> 24)))


def tau_to_header(tau_samples):
    return int(math.floor(tau_samples * TAU_UNITS + 0.5))


def make_stream(mode, n_blocks, es_n0_db=None, tau=0.0, tau_error=0.0, channel=FLAT,
                phase=0.0, freq=0.0, level=DEFAULT_LEVEL, seed=1, first_segment=True):
    """generate one segment of n_blocks blocks, tau_error being the header tau minus the true one"""
    rng = np.random.default_rng(seed)
    n_samples = STEP * (n_blocks - 1) + BLOCK
    t0 = SEED_DELAY - tau
    k_first = int(math.floor((-t0 - TX_HALF_SPAN - 8) / 2.0)) - 2
    k_last = int(math.ceil((n_samples - t0 + TX_HALF_SPAN + 8) / 2.0)) + 2
    count = k_last - k_first + 1
    bits = random_bits(count, mode, rng)
    syms = bits_to_symbols(bits, mode)

    n = np.arange(n_samples, dtype=float)
    if mode == MODE_OQPSK:
        parts = ((syms.real.astype(complex), 0.0), (1j * syms.imag, 1.0))
    else:
        parts = ((syms, 0.0),)
    # every symbol of one path and part shares the fractional offset: one pulse, one convolution
    signal = np.zeros(n_samples, dtype=complex)
    for delay, gain in channel.normalised():
        for values, offset in parts:
            first = 2 * k_first + t0 + offset + delay
            base = int(math.floor(first))
            taps = np.arange(-TX_HALF_SPAN - 1, TX_HALF_SPAN + 2)
            pulse = rrc(taps - (first - base))
            pulse[np.abs(taps - (first - base)) > TX_HALF_SPAN] = 0.0
            train = np.zeros(2 * count, dtype=complex)
            train[0::2] = values
            wave = np.convolve(train, pulse)
            start = base + int(taps[0])
            lo = max(0, start)
            hi = min(n_samples, start + len(wave))
            if hi > lo:
                signal[lo:hi] += gain * wave[lo - start:hi - start]

    energy = pulse_energy()
    symbol_energy = 2.0 if mode == MODE_OQPSK else 1.0
    signal_power = symbol_energy * energy / SAMPLES_PER_SYMBOL
    scale = level / math.sqrt(signal_power)
    signal *= np.exp(1j * (phase + 2.0 * math.pi * freq * n))
    if es_n0_db is not None:
        noise_var = symbol_energy * energy / (10.0 ** (es_n0_db / 10.0))
        noise = rng.normal(size=n_samples) + 1j * rng.normal(size=n_samples)
        signal += noise * math.sqrt(noise_var / 2.0)
    signal *= scale
    re = np.clip(np.floor(signal.real + 0.5), -SAMPLE_LIMIT, SAMPLE_LIMIT)
    im = np.clip(np.floor(signal.imag + 0.5), -SAMPLE_LIMIT, SAMPLE_LIMIT)
    samples = re + 1j * im

    header_tau = tau_to_header(tau + tau_error)
    if not -32768 <= header_tau <= 32767:
        raise ValueError("tau outside the header's 16-bit range")
    beats = []
    for b in range(n_blocks):
        beats.append(header_word(header_tau, first_segment and b == 0))
        beats.extend(pack_beats(samples[STEP * b:STEP * b + BLOCK]))

    params = dict(mode=mode, n_blocks=n_blocks, es_n0_db=es_n0_db, tau=tau, tau_error=tau_error,
                  channel=channel.paths, phase=phase, freq=freq, level=level, seed=seed)
    return Stream(mode=mode, samples=samples, beats=beats, block_tau=[header_tau] * n_blocks,
                  bits=bits, symbols=syms, first=-k_first, params=params)


def symbol_phase(stream, block):
    """carrier phase at the centre of a block's valid samples, radians (for checks)"""
    p = stream.params
    centre = STEP * block + OVERLAP + STEP / 2.0 - SEED_DELAY
    return p["phase"] + 2.0 * math.pi * p["freq"] * centre
