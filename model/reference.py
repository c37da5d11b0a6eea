import math

import numpy as np

from model import fft
from model import lane as lane_model
from model import seed as seed_model
from model import signal

N = signal.BLOCK
_BITREV = np.array([int(f"{p:08b}"[::-1], 2) for p in range(N)])
_SIGNED = np.where(np.arange(N) >= N // 2, np.arange(N) - N, np.arange(N))


class CarrierState:
    def __init__(self):
        self.prev = 0.0
        self.valid = False


def wrap_angle(value, period):
    """value into [-period/2, period/2)"""
    return (value + period / 2.0) % period - period / 2.0


class FloatUnits:
    """exact counterparts of the unit models, on complex floats, in the bit-exact model's scale"""

    exact = False

    def __init__(self, iq_w, amplitude=None, err_shift=None):
        self.iq_w = iq_w
        self.amplitude = float(amplitude if amplitude is not None else seed_model.AMPLITUDE[iq_w])
        self.err_shift = err_shift if err_shift is not None else lane_model.ERR_SHIFT[iq_w]

    # data are (re, im) pairs of float arrays, as in the bit-exact interface

    def samples(self, re8, im8):
        scale = 2.0 ** (self.iq_w - 8)
        return np.asarray(re8, float) * scale, np.asarray(im8, float) * scale

    def fwd(self, re, im):
        spectrum = np.fft.fft(np.asarray(re) + 1j * np.asarray(im)) * 2.0 ** -fft.fwd_shift(self.iq_w)
        out = spectrum[_BITREV]
        return out.real, out.imag

    def inv(self, re, im):
        spectrum = np.zeros(N, dtype=complex)
        spectrum[_BITREV] = np.asarray(re) + 1j * np.asarray(im)
        out = np.fft.ifft(spectrum) * (N * 2.0 ** -fft.inv_shift(self.iq_w))
        return out.real, out.imag

    def perbin(self, x_re, x_im, tau, coef_re, coef_im):
        k = _BITREV
        ramp = np.exp(-2j * math.pi * _SIGNED[k] * (tau / signal.TAU_UNITS) / N)
        z = (np.asarray(x_re) + 1j * np.asarray(x_im)) * ramp
        w = (np.asarray(coef_re) + 1j * np.asarray(coef_im))[k] / 2.0 ** seed_model.COEF_FRAC
        y = z * w
        return y.real, y.imag, z.real, z.imag

    def update(self, coef_re, coef_im, z_re, z_im, e_re, e_im, mu, adapt):
        if not adapt:
            return coef_re, coef_im
        step = np.conj(np.asarray(z_re) + 1j * np.asarray(z_im)) * (np.asarray(e_re) + 1j * np.asarray(e_im))
        step = step / 2.0 ** mu
        new_re = np.array(coef_re, dtype=float)
        new_im = np.array(coef_im, dtype=float)
        new_re[_BITREV] += step.real
        new_im[_BITREV] += step.imag
        return new_re, new_im

    def carrier_state(self):
        return CarrierState()

    def carrier(self, y_re, y_im, mode, no_ref, state):
        y = np.asarray(y_re) + 1j * np.asarray(y_im)
        order = 4 if mode == signal.MODE_OQPSK else 8
        terms = y if mode == signal.MODE_OQPSK else y[0::2]
        phi_hat = float(np.angle(-np.sum(terms ** order))) / order
        if not no_ref and state.valid:
            phi = state.prev + wrap_angle(phi_hat - state.prev, 2.0 * math.pi / order)
        elif mode == signal.MODE_OQPSK:
            signs = np.where(np.arange(len(y)) % 2 == 0, 1.0, -1.0)
            half = float(np.angle(np.sum(signs * y ** 2))) / 2.0
            if abs(wrap_angle(half - phi_hat, math.pi)) < math.pi / 4.0:
                phi = phi_hat
            else:
                phi = phi_hat + math.pi / 2.0
        else:
            phi = phi_hat
        phi = wrap_angle(phi, 2.0 * math.pi)
        state.prev = phi
        state.valid = True
        return phi

    def slice(self, y_re, y_im, phi, mode, llr_scale):
        y = np.asarray(y_re) + 1j * np.asarray(y_im)
        r = y * np.exp(-1j * phi)
        gain = llr_scale / 16.0
        llrs = np.zeros((96, 3))
        if mode == signal.MODE_OQPSK:
            a_q = self.amplitude / math.sqrt(2.0)
            r_i = r[0::2].real
            r_q = r[1::2].imag
            llrs[:, 0] = r_i * gain
            llrs[:, 1] = r_q * gain
            err_re = np.where(r_i >= 0, a_q, -a_q) - r_i
            err_im = np.where(r_q >= 0, a_q, -a_q) - r_q
        else:
            s = r[0::2]
            llrs[:, 2] = s.imag * gain
            llrs[:, 1] = s.real * gain
            llrs[:, 0] = (np.abs(s.real) - np.abs(s.imag)) / math.sqrt(2.0) * gain
            sector = np.floor(np.angle(s) / (math.pi / 4.0))
            d = self.amplitude * np.exp(1j * (sector + 0.5) * math.pi / 4.0)
            e = d - s
            err_re, err_im = e.real, e.imag
        return llrs, err_re, err_im

    def error_stream(self, err_re, err_im, phi, mode):
        out = np.zeros(N, dtype=complex)
        rot = np.exp(1j * phi) * 2.0 ** self.err_shift
        if mode == signal.MODE_OQPSK:
            out[64::2] = np.asarray(err_re) * rot
            out[65::2] = 1j * np.asarray(err_im) * rot
        else:
            out[64::2] = (np.asarray(err_re) + 1j * np.asarray(err_im)) * rot
        return out.real, out.imag

    def llrs(self, soft):
        return soft


def run(beats, iq_w=10, mode=signal.MODE_OQPSK, coefs=None, lag=2, adapt=True, mu=None,
        llr_scale=None, amplitude=None, err_shift=None, keep_samples=False, keep_coefs=False):
    """the floating-point lane over a beat stream; same arguments as model.lane.run"""
    units = FloatUnits(iq_w, amplitude=amplitude, err_shift=err_shift)
    return lane_model.run(beats, iq_w=iq_w, mode=mode, coefs=coefs, lag=lag, adapt=adapt, mu=mu,
                          llr_scale=llr_scale, units=units, keep_samples=keep_samples,
                          keep_coefs=keep_coefs)
