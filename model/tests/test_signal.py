import math
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import lane, reference, seed, signal  # noqa: E402


def test_rrc_is_symmetric_and_its_square_is_nyquist():
    n = np.arange(-40, 41)
    p = signal.rrc(n)
    assert np.allclose(p, p[::-1])
    assert p[40] == pytest.approx(1 - 0.35 + 4 * 0.35 / math.pi)
    rc = np.convolve(p, p)
    centre = len(rc) // 2
    others = np.concatenate([rc[centre - 2::-2][:10], rc[centre + 2::2][:10]])
    assert np.max(np.abs(others)) < 2e-3 * rc[centre]


def test_rrc_edge_points_are_finite():
    edge = 2.0 / (4 * 0.35)
    values = signal.rrc([edge, -edge, edge + 1e-6])
    assert np.all(np.isfinite(values))
    assert values[0] == pytest.approx(values[2], rel=1e-4)


def test_gray_labels_of_neighbouring_8psk_points_differ_in_one_bit():
    for m in range(8):
        diff = signal.gray8(m) ^ signal.gray8((m + 1) % 8)
        assert bin(diff).count("1") == 1


def test_8psk_label_follows_the_point():
    for m in range(8):
        label = signal.gray8(m)
        bits = np.array([[label & 1, (label >> 1) & 1, (label >> 2) & 1]])
        point = signal.bits_to_symbols(bits, signal.MODE_8PSK)[0]
        assert np.angle(point * np.exp(-1j * np.pi * (2 * m + 1) / 8)) == pytest.approx(0.0, abs=1e-12)


def test_oqpsk_bit_zero_is_plus_one():
    bits = np.array([[0, 0, 0], [1, 0, 0], [0, 1, 0], [1, 1, 0]])
    assert list(signal.bits_to_symbols(bits, signal.MODE_OQPSK)) == [1 + 1j, -1 + 1j, 1 - 1j, -1 - 1j]


def test_header_forms():
    assert signal.header_word(-5, True) == 0x8001FFFB
    assert signal.header_word(300, False) == 300
    assert lane.classify_header(signal.header_word(-16384, True)) == "marked"
    assert lane.classify_header(signal.header_word(16384, False)) == "plain"


def test_beats_pack_and_unpack():
    samples = np.array([1 - 2j, -127 + 127j, 0 + 5j, -1 - 1j])
    beats = signal.pack_beats(samples)
    assert len(beats) == 2
    assert signal.unpack_beat(beats[0]) == (1 - 2j, -127 + 127j)
    assert signal.unpack_beat(beats[1]) == (0 + 5j, -1 - 1j)


def test_stream_blocks_overlap_by_64_samples_and_carry_headers():
    st = signal.make_stream(signal.MODE_8PSK, 4, es_n0_db=10.0, tau=-3.5, tau_error=0.25)
    assert len(st.beats) == 4 * 129
    headers = st.beats[0::129]
    assert headers[0] == signal.header_word(signal.tau_to_header(-3.25), True)
    assert all(h == signal.tau_to_header(-3.25) & 0xFFFF for h in headers[1:])
    for b in range(3):
        tail = st.beats[b * 129 + 1 + 96:(b + 1) * 129]
        head = st.beats[(b + 1) * 129 + 1:(b + 1) * 129 + 33]
        assert tail == head


def test_samples_never_reach_minus_128():
    st = signal.make_stream(signal.MODE_OQPSK, 3, es_n0_db=-5.0, level=120.0)
    assert np.abs(st.samples.real).max() == signal.SAMPLE_LIMIT
    assert st.samples.real.min() >= -127 and st.samples.imag.min() >= -127
    for word in st.beats:
        assert lane.classify_header(word) != "marked" or word in st.beats[0::129]


def test_signal_level_and_noise():
    clean = signal.make_stream(signal.MODE_8PSK, 12, es_n0_db=None, seed=4)
    noisy = signal.make_stream(signal.MODE_8PSK, 12, es_n0_db=10.0, seed=4)
    rms = math.sqrt(np.mean(np.abs(clean.samples) ** 2))
    assert rms == pytest.approx(signal.DEFAULT_LEVEL, rel=0.05)
    noise = np.mean(np.abs(noisy.samples - clean.samples) ** 2)
    # es/n0 10 db at two samples a symbol: noise power per sample is 2 / 10 of the signal's
    assert noise / rms ** 2 == pytest.approx(0.2, rel=0.1)


def test_block_bits_index_the_returned_symbols():
    st = signal.make_stream(signal.MODE_OQPSK, 3)
    assert np.array_equal(st.block_bits(1), st.bits[st.first + 96:st.first + 192])


def test_seed_response_sits_at_tap_32_inside_the_65_taps():
    for w in (9, 10, 11, 12):
        c_re, c_im = seed.seed(w)
        assert np.abs(c_re).max() <= 32767 and np.abs(c_im).max() <= 32767
        h = np.fft.ifft(c_re + 1j * c_im)
        assert np.argmax(np.abs(h)) == 32
        assert np.max(np.abs(h.imag)) < 1e-3 * np.abs(h).max() + 1.0 / 256
        outside = np.abs(h[np.r_[0:22, 43:256]])
        assert outside.max() < 0.01 * np.abs(h[32])


def test_seed_is_refused_when_it_leaves_the_coefficient_range():
    with pytest.raises(ValueError):
        seed.seed(10, amplitude=4096)


def test_coefficient_words_round_trip():
    c_re, c_im = seed.seed(10)
    words = seed.coef_words(c_re, c_im)
    assert [seed.word_to_coef(w) for w in words] == list(zip(c_re.tolist(), c_im.tolist()))


def test_tau_range_is_16_samples():
    assert seed.TAU_LIMIT == 16
    assert seed.TAU_LIMIT_HEADER == 16384
    assert seed.tau_limit(half_span=10, allowance=6, delay=32) == 16
    assert seed.tau_limit(half_span=10, allowance=6, delay=0) < 0


@pytest.mark.parametrize("mode", [signal.MODE_OQPSK, signal.MODE_8PSK])
def test_seed_output_amplitude_is_a(mode):
    """the floating-point lane with the seed puts the symbols at A (8PSK) or A / sqrt 2"""
    st = signal.make_stream(mode, 4, es_n0_db=None, tau=2.0, phase=0.0)
    run = reference.run(st.beats, iq_w=10, mode=mode, coefs=seed.seed(10), adapt=False,
                        keep_samples=True)
    y = np.concatenate([b["y_re"] + 1j * b["y_im"] for b in run.blocks])
    a = seed.AMPLITUDE[10]
    if mode == signal.MODE_8PSK:
        level = np.mean(np.abs(y[0::2]))
        assert level == pytest.approx(a, rel=0.02)
    else:
        level = np.mean(np.abs(y[0::2].real))
        assert level == pytest.approx(a / math.sqrt(2), rel=0.02)
