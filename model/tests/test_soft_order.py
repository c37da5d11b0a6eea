import re
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import derot, lane, seed, signal  # noqa: E402

OQPSK = signal.MODE_OQPSK
PSK8 = signal.MODE_8PSK

# m_data as release 1.7's RTL drives it from the output register, most significant part first
PORT_PARTS = [(31, 30), (14, 0), (29, 15)]


def concatenate(word, parts):
    """a Verilog concatenation of bit ranges of word"""
    out = 0
    for high, low in parts:
        width = high - low + 1
        out = (out << width) | ((word >> low) & ((1 << width) - 1))
    return out


def port_beat(word):
    return concatenate(word, PORT_PARTS)


def test_port_parts_are_those_of_the_rtl_change():
    text = (ROOT / "eco3" / "rtl.patch").read_text()
    found = re.findall(r"^\+\s*assign m_data = \{(.*)\};", text, re.M)
    assert len(found) == 1, "no single assignment of m_data in the RTL change"
    parts = [tuple(int(b) for b in m) for m in re.findall(r"soft_beat\[(\d+):(\d+)\]", found[0])]
    assert parts == PORT_PARTS


def test_every_bit_moves_as_at_the_port():
    for bit in range(32):
        want = bit + 15 if bit < 15 else bit - 15 if bit < 30 else bit
        assert derot.swap_symbol_fields(1 << bit) == 1 << want
        assert port_beat(1 << bit) == 1 << want
    rng = np.random.default_rng(17)
    for word in rng.integers(0, 1 << 32, 200, dtype=np.uint64):
        word = int(word)
        assert derot.swap_symbol_fields(word) == port_beat(word)
        assert derot.swap_symbol_fields(derot.swap_symbol_fields(word)) == word


def test_explicit_beat_in_both_orders():
    earlier = derot.pack_llrs(2, 7, -1)
    later = derot.pack_llrs(15, 3, -15)
    old = (1 << 31) | (1 << 30) | (later << 15) | earlier
    new = (1 << 31) | (1 << 30) | (earlier << 15) | later
    assert port_beat(old) == new
    want = ((2, 7, -1), (15, 3, -15), 1, 1)
    assert lane.decode_soft_beat(old) == want
    assert lane.decode_soft_beat(new, swap_symbols=True) == want
    assert lane.decode_soft_beat(new) != want


@pytest.mark.parametrize("mode, phase, tau", [(OQPSK, 0.7, -16.0), (PSK8, 0.3, 16.0)])
def test_lane_gives_both_orders(mode, phase, tau):
    st = signal.make_stream(mode, 3, es_n0_db=20.0, tau=tau, phase=phase)
    old = lane.run(st.beats, iq_w=10, mode=mode, coefs=seed.seed(10))
    new = lane.run(st.beats, iq_w=10, mode=mode, coefs=seed.seed(10), swap_symbols=True)
    assert len(old.soft) == len(new.soft) == 3 * lane.SOFT_BEATS
    assert new.soft == [port_beat(word) for word in old.soft]
    assert new.soft != old.soft

    # the block's other results do not depend on the order
    assert np.array_equal(old.coef_re, new.coef_re) and np.array_equal(old.coef_im, new.coef_im)
    for before, after in zip(old.blocks, new.blocks):
        assert before["phi"] == after["phi"]
        assert np.array_equal(before["err_re"], after["err_re"])

    # each order decodes to the same LLRs with its own setting
    for before, after in zip(old.blocks, new.blocks):
        assert np.array_equal(old.units.llrs(before["soft"]), new.units.llrs(after["soft"]))
        assert np.array_equal(lane.soft_to_llrs(before["soft"]),
                              lane.soft_to_llrs(after["soft"], swap_symbols=True))


def test_committed_beats_in_both_orders():
    # the derotation unit's vectors hold release 1.6's order, which stays the default
    words = [int(line, 16) for line in (ROOT / "tests/cases/carrier/derot_w10.hex").read_text().splitlines()
             if not line.startswith("//")]
    count, at = words[0], 1
    assert count > 0
    for _ in range(count):
        mode, scale = words[at] & 1, words[at] >> 8
        phi = words[at + 1]
        samples = words[at + 2:at + 194]
        beats = words[at + 450:at + 498]
        at += 498
        real = np.array([lane.s16(w) for w in samples], dtype=np.int64)
        imag = np.array([lane.s16(w >> 16) for w in samples], dtype=np.int64)
        old, _, _ = derot.derot_slice(real, imag, phi, mode, scale, 10)
        new, _, _ = derot.derot_slice(real, imag, phi, mode, scale, 10, swap_symbols=True)
        assert [int(b) for b in old] == beats
        assert [int(b) for b in new] == [port_beat(b) for b in beats]
    assert at == len(words)


def test_given_units_keep_their_own_order():
    with pytest.raises(ValueError):
        lane.Lane(10, units=lane.FixedUnits(10), swap_symbols=True)
    units = lane.FixedUnits(10, swap_symbols=True)
    st = signal.make_stream(OQPSK, 1, es_n0_db=None, tau=0.0, phase=0.0)
    given = lane.run(st.beats, iq_w=10, mode=OQPSK, coefs=seed.seed(10), units=units)
    own = lane.run(st.beats, iq_w=10, mode=OQPSK, coefs=seed.seed(10), swap_symbols=True)
    assert given.soft == own.soft
