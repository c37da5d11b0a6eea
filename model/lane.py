import importlib.util
import os

import numpy as np

from model import derot, seed, signal

BLOCK = signal.BLOCK
OVERLAP = signal.OVERLAP
BEATS_PER_BLOCK = BLOCK // 2
SOFT_BEATS = 48

MODE_OQPSK = signal.MODE_OQPSK
MODE_8PSK = signal.MODE_8PSK

# register reset values (CTRL: enable, mode, adapt, mu shift; LLR scale, 16 = 1.0)
RESET_ENABLE = False
RESET_MODE = MODE_OQPSK
RESET_ADAPT = False
# constants per width, mu = 2 IQ_W - 13 keeps the adaptation rate equal
DEFAULT_MU = {9: 5, 10: 7, 11: 9, 12: 11}
DEFAULT_LLR_SCALE = {9: 8, 10: 4, 11: 2, 12: 1}
ERR_SHIFT = {9: 2, 10: 2, 11: 2, 12: 2}


def s8(value):
    value &= 0xFF
    return value - 256 if value >= 128 else value


def s16(value):
    value &= 0xFFFF
    return value - 65536 if value >= 32768 else value


def classify_header(word):
    """'marked' (segment start with 0x80), 'plain' ([31:17] = 0) or 'bad'"""
    if (word >> 24) & 0xFF == signal.SEGMENT_MARK and (word >> 17) & 0x7F == 0 and (word >> 16) & 1:
        return "marked"
    if (word >> 17) == 0:
        return "plain"
    return "bad"


def decode_soft_beat(word, swap_symbols=False):
    """soft beat to ((b0, b1, b2) of symbol 2j, (b0, b1, b2) of symbol 2j+1, mode, first)"""
    if swap_symbols:
        word = derot.swap_symbol_fields(word)

    def llr(v):
        v &= 0x1F
        return v - 32 if v >= 16 else v
    first = tuple(llr(word >> (5 * b)) for b in range(3))
    second = tuple(llr(word >> (15 + 5 * b)) for b in range(3))
    return first, second, (word >> 30) & 1, (word >> 31) & 1


def soft_to_llrs(beats, swap_symbols=False):
    """48 soft beats to a (96, 3) array of LLRs (b0, b1, b2)"""
    out = np.zeros((2 * len(beats), 3), dtype=np.int64)
    for j, word in enumerate(beats):
        first, second, _, _ = decode_soft_beat(word, swap_symbols)
        out[2 * j] = first
        out[2 * j + 1] = second
    return out


def _derot_module(iq_w, amplitude, err_shift):
    """the derotation model, or a private copy with the given A and ERR_SHIFT"""
    if derot.amplitude(iq_w) == amplitude and derot.err_shift(iq_w) == err_shift:
        return derot
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "derot.py")
    spec = importlib.util.spec_from_file_location(f"_derot_{amplitude}_{err_shift}", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    module.amplitude = lambda width: amplitude
    module.err_shift = lambda width: err_shift
    return module


class FixedUnits:
    """the bit-exact unit models behind one interface, None taking the lane's A and ERR_SHIFT"""

    exact = True

    def __init__(self, iq_w, amplitude=None, err_shift=None, fft=None, swap_symbols=False):
        from model import carrier, perbin
        if fft is None:
            from model import fft
        self.iq_w = iq_w
        self.fft = fft
        self.perbin_model = perbin
        self.carrier_model = carrier
        self.amplitude = seed.AMPLITUDE[iq_w] if amplitude is None else amplitude
        self.err_shift = ERR_SHIFT[iq_w] if err_shift is None else err_shift
        self.derot = _derot_module(iq_w, self.amplitude, self.err_shift)
        self.swap_symbols = swap_symbols

    def samples(self, re8, im8):
        shift = self.iq_w - 8
        return np.asarray(re8, dtype=np.int64) << shift, np.asarray(im8, dtype=np.int64) << shift

    def fwd(self, re, im):
        return self.fft.fft_fwd(re, im, self.iq_w)

    def inv(self, re, im):
        return self.fft.fft_inv(re, im, self.iq_w)

    def perbin(self, x_re, x_im, tau, coef_re, coef_im):
        return self.perbin_model.perbin(x_re, x_im, tau, coef_re, coef_im, self.iq_w)

    def update(self, coef_re, coef_im, z_re, z_im, e_re, e_im, mu, adapt):
        return self.perbin_model.coef_update(coef_re, coef_im, z_re, z_im, e_re, e_im, mu, adapt,
                                             self.iq_w)

    def carrier_state(self):
        return self.carrier_model.CarrierState()

    def carrier(self, y_re, y_im, mode, no_ref, state):
        return self.carrier_model.estimate(y_re, y_im, mode, no_ref, state, self.iq_w)

    def slice(self, y_re, y_im, phi, mode, llr_scale):
        beats, err_re, err_im = self.derot.derot_slice(y_re, y_im, phi, mode, llr_scale, self.iq_w,
                                                       swap_symbols=self.swap_symbols)
        return [int(b) for b in beats], np.asarray(err_re), np.asarray(err_im)

    def error_stream(self, err_re, err_im, phi, mode):
        return self.derot.error_stream(err_re, err_im, phi, mode, self.iq_w)

    def llrs(self, soft):
        return soft_to_llrs(soft, self.swap_symbols)


class Lane:
    """block-level lane, whose lag is 2, 1 or a list with one entry per processed block"""

    def __init__(self, iq_w=10, units=None, lag=2, keep_samples=False, keep_coefs=False,
                 swap_symbols=False):
        if not 9 <= iq_w <= 12:
            raise ValueError("IQ_W is 9 to 12")
        # given units pack the beats themselves, so the order is theirs to choose
        if units is not None and swap_symbols:
            raise ValueError("give swap_symbols to the units")
        self.iq_w = iq_w
        self.units = units if units is not None else FixedUnits(iq_w, swap_symbols=swap_symbols)
        self.lag = lag
        self.keep_samples = keep_samples
        self.keep_coefs = keep_coefs
        zero = np.zeros(BLOCK, dtype=np.int64 if self.units.exact else float)
        self.coef_re = zero.copy()
        self.coef_im = zero.copy()
        self.soft = []
        self.blocks = []
        self.processed = 0
        self.reset()

    # reset and registers

    def reset(self):
        """rst_n: registers to reset values, framing lost, updates in flight lost, coefficients kept"""
        self.enable = RESET_ENABLE
        self.mode = RESET_MODE
        self.adapt = RESET_ADAPT
        self.mu = DEFAULT_MU[self.iq_w]
        self.llr_scale = DEFAULT_LLR_SCALE[self.iq_w]
        self.framing_errors = 0
        self.blocks_done = 0
        self._framed = False
        self._in_block = False
        self._beats = []
        self._tau = 0
        self._seg = False
        self._carrier = self.units.carrier_state()
        self._last_mode = None
        self._pending = []
        self._seen = None

    def write_coef(self, k, word):
        """APB write of coefficient k (0x400 + 4k): [15:0] real, [31:16] imaginary, Q11"""
        self.coef_re[k] = s16(word)
        self.coef_im[k] = s16(word >> 16)

    def read_coef(self, k):
        return (int(self.coef_re[k]) & 0xFFFF) | ((int(self.coef_im[k]) & 0xFFFF) << 16)

    def load_coefs(self, coef_re, coef_im):
        self.coef_re[:] = coef_re
        self.coef_im[:] = coef_im

    def idle(self):
        """time passes with no block: every update in flight lands"""
        while self._pending:
            self._land(self._pending.pop(0))

    # intake

    def feed(self, beats):
        """take beats in order"""
        taken = 0
        for word in beats:
            if not self.enable:
                break
            self._take(int(word) & 0xFFFFFFFF)
            taken += 1
        return taken

    def _take(self, word):
        if not self._framed:
            if classify_header(word) == "marked":
                self._open(word)
            return
        if not self._in_block:
            kind = classify_header(word)
            if kind == "bad":
                self.framing_errors = (self.framing_errors + 1) & 0xFFFF
                self._framed = False
                return
            self._open(word)
            return
        self._beats.append(word)
        if len(self._beats) == BEATS_PER_BLOCK:
            self._in_block = False
            beats, self._beats = self._beats, []
            self._block(beats)

    def _open(self, word):
        self._framed = True
        self._in_block = True
        self._beats = []
        self._tau = s16(word)
        self._seg = bool((word >> 16) & 1)

    # one block

    def _lag_of(self, m):
        lag = self.lag[m] if isinstance(self.lag, (list, tuple)) else self.lag
        if lag < 1:
            raise ValueError("a block cannot see its own update")
        return lag

    def _land(self, item):
        _, z_re, z_im, e_re, e_im, mu, adapt = item
        self.coef_re, self.coef_im = self.units.update(self.coef_re, self.coef_im, z_re, z_im,
                                                       e_re, e_im, mu, adapt)

    def _block(self, beats):
        u = self.units
        m = self.processed
        seen = m - self._lag_of(m)
        if self._seen is not None and seen < self._seen:
            raise ValueError(f"block {m}: the lag list would take back an update already seen")
        self._seen = seen
        while self._pending and self._pending[0][0] <= seen:
            self._land(self._pending.pop(0))

        mode = self.mode
        no_ref = self._seg or mode != self._last_mode
        self._last_mode = mode
        re8 = np.zeros(BLOCK, dtype=np.int64)
        im8 = np.zeros(BLOCK, dtype=np.int64)
        for j, word in enumerate(beats):
            re8[2 * j], im8[2 * j] = s8(word), s8(word >> 8)
            re8[2 * j + 1], im8[2 * j + 1] = s8(word >> 16), s8(word >> 24)

        x_re, x_im = u.samples(re8, im8)
        f_re, f_im = u.fwd(x_re, x_im)
        y_re, y_im, z_re, z_im = u.perbin(f_re, f_im, self._tau, self.coef_re, self.coef_im)
        t_re, t_im = u.inv(y_re, y_im)
        v_re, v_im = t_re[OVERLAP:], t_im[OVERLAP:]
        phi = u.carrier(v_re, v_im, mode, no_ref, self._carrier)
        soft, err_re, err_im = u.slice(v_re, v_im, phi, mode, self.llr_scale)
        s_re, s_im = u.error_stream(err_re, err_im, phi, mode)
        e_re, e_im = u.fwd(s_re, s_im)
        self._pending.append((m, z_re, z_im, e_re, e_im, self.mu, self.adapt))

        record = dict(index=m, tau=self._tau, segment_start=self._seg, mode=mode, no_ref=no_ref,
                      phi=phi, err_re=err_re, err_im=err_im, soft=soft, seen=seen)
        if self.keep_samples:
            record["y_re"], record["y_im"] = v_re, v_im
        if self.keep_coefs:
            record["coef"] = np.array(self.coef_re) + 1j * np.array(self.coef_im)
        self.blocks.append(record)
        if u.exact:
            self.soft.extend(soft)
        self.processed += 1
        self.blocks_done = (self.blocks_done + 1) & 0xFFFFFFFF


def run(beats, iq_w=10, mode=MODE_OQPSK, coefs=None, lag=2, adapt=True, mu=None, llr_scale=None,
        units=None, keep_samples=False, keep_coefs=False, swap_symbols=False):
    """a lane enabled with the given fields, fed with beats"""
    lane = Lane(iq_w, units=units, lag=lag, keep_samples=keep_samples, keep_coefs=keep_coefs,
                swap_symbols=swap_symbols)
    lane.enable = True
    lane.mode = mode
    lane.adapt = adapt
    if mu is not None:
        lane.mu = mu
    if llr_scale is not None:
        lane.llr_scale = llr_scale
    if coefs is not None:
        lane.load_coefs(*coefs)
    lane.feed(beats)
    return lane
