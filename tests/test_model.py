import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import sdm_model as sdm  # noqa: E402

CASES = ROOT / "tests" / "cases"
GENERATED = ("standard_table.hex", "noise_default.hex", "vectors.hex", "vectors_c16.hex")
BOUNDARY_SAMPLES = (-128, -49, -48, -1, 0, 47, 48, 127)


def data_lines(path):
    return [line for line in path.read_text().splitlines() if not line.startswith("//")]


# constellation

def test_level_codes_and_index_fields():
    assert sdm.lattice_index((2, 0, 2, 3)) == 0xE2
    assert [sdm.LEVELS[code] for code in sdm.level_codes(0xE2)] == [24, -72, 24, 72]
    assert sdm.level_codes(0x8B) == (3, 2, 0, 2)


def test_gray_labels():
    assert [sdm.gray_bits(code) for code in range(4)] == [0b00, 0b01, 0b11, 0b10]
    assert sdm.label(0xAA) == 0x7F
    assert sdm.label(0x00) == 0x00
    assert sdm.label(0xC0) == 0x00
    assert sdm.label(0x01) == 0x01


def test_subset():
    assert len(sdm.SUBSET) == 128
    assert all(bin(sdm.gray_bits(index)).count("1") % 2 == 0 for index in sdm.SUBSET)
    assert len({sdm.label(index) for index in sdm.SUBSET}) == 128

    # no two subset points are neighbours
    for first in sdm.SUBSET:
        for second in sdm.SUBSET:
            steps = [abs(a - b) for a, b in zip(sdm.level_codes(first), sdm.level_codes(second))]
            assert sorted(steps) != [0, 0, 0, 1]


# cells and standard tables

@pytest.mark.parametrize("sample, code", [
    (-128, 0), (-49, 0), (-48, 1), (-1, 1), (0, 2), (47, 2), (48, 3), (127, 3),
])
def test_region(sample, code):
    assert sdm.region(sample) == code


def test_cell_address():
    assert sdm.cell_address((24, 24, 24, 24)) == 0xAA
    assert sdm.cell_address((-100, -10, 10, 100)) == 0xE4


def test_standard_table_cells():
    table = sdm.standard_table()
    for cell, word in enumerate(table):
        spheres = [sdm.SPHERES[code] for code in sdm.level_codes(cell)]
        centres = [sdm.CENTRES_DOUBLED[code] for code in sdm.level_codes(cell)]
        inside = [index for index in sdm.SUBSET
                  if all(code in sphere for code, sphere in zip(sdm.level_codes(index), spheres))]
        slots = [sdm.unpack_slot(slot) for slot in sdm.word_slots(word)]
        used = min(16, len(inside))

        assert all(valid for valid, _, _ in slots[:used])
        assert sdm.word_slots(word)[used:] == [0] * (16 - used)

        keys = []
        for _, label, index in slots[:used]:
            assert index in inside
            assert label == sdm.label(index)
            keys.append((sum((centre - 2 * sdm.LEVELS[code]) ** 2
                             for centre, code in zip(centres, sdm.level_codes(index))), index))
        assert keys == sorted(keys)
        assert len(set(keys)) == used

        # nothing nearer was dropped
        if len(inside) > 16:
            dropped = [index for index in inside if index not in [index for _, _, index in slots]]
            assert all(keys[-1] < (sum((centre - 2 * sdm.LEVELS[code]) ** 2
                                       for centre, code in zip(centres, sdm.level_codes(index))), index)
                       for index in dropped)


def test_standard_table_figures():
    counts = sdm.candidate_counts()
    assert min(counts) == 8 and max(counts) == 16
    assert sdm.word_slots(sdm.standard_word(0x00))[0] == 0x8000
    assert sdm.standard_candidates(0xAA)[0] == 0xAA
    assert len(sdm.standard_candidates(0x00)) == 8
    assert len(sdm.standard_candidates(0x55)) == 41


# arithmetic

def test_terms():
    assert sdm.term(256, 24, -24) == 576
    assert sdm.term(256, 4, 24) == 100
    assert sdm.term(1023, 56, 24) == 1023
    assert sdm.term(1023, 57, 24) == 1023
    assert sdm.term(1023, 127, -72) == 1023
    assert sdm.term(0, -128, 72) == 0


def test_metric_saturation():
    table = sdm.terms((24, 24, 24, 24), (256,) * 4)
    assert sdm.metric(table, 0xA9) == 576
    assert sdm.metric(table, 0xA5) == 1023
    assert sdm.metric(table, 0x00) == 1023


@pytest.mark.parametrize("difference, scale, value", [
    (-3, 1, -1), (3, 1, 2), (-1, 1, 0), (1, 1, 1), (-2, 1, -1),
    (576, 5, 18), (-576, 5, -18), (-16, 5, 0), (-17, 5, -1), (16, 5, 1), (15, 5, 0),
    (7, 0, 7), (-7, 0, -7),
])
def test_rounding(difference, scale, value):
    assert sdm.scaled(difference, scale) == value
    assert sdm.llr(max(difference, 0), max(-difference, 0), scale) == value


def test_llr_saturation():
    assert sdm.llr(32, 0, 0) == 31
    assert sdm.llr(0, 32, 0) == -31
    assert sdm.llr(1023, 0, 5) == 31
    assert sdm.llr(0, 1023, 5) == -31
    assert sdm.llr(0, 1023, 6) == -16
    assert sdm.llr(1023, 1023, 0) == 0


def test_empty_rules():
    assert sdm.llr(None, 5, 3) == 31
    assert sdm.llr(None, None, 0) == 31
    assert sdm.llr(5, None, 3) == -31
    assert sdm.demap((0, 0, 0, 0), 0, sdm.pack_noise([256] * 4, 5)) == [31] * 7

    word = sdm.pack_word([sdm.pack_slot(0x00, 0x0F), sdm.pack_slot(0x55, 0x1F), sdm.pack_slot(0xAA, 0x0B)])
    llrs = sdm.demap((-30, -30, 30, 30), word, sdm.pack_noise([256] * 4, 5))
    assert [llrs[bit] for bit in (0, 1, 3, 5, 6)] == [-31, -31, -31, 31, 31]


def test_large_scale_gives_zero():
    for scale in range(11, 64):
        for difference in (-1023, -512, -1, 0, 1, 512, 1023):
            assert sdm.llr(max(difference, 0), max(-difference, 0), scale) == 0


# symbols

def review_word():
    return sdm.pack_word([sdm.pack_slot(0xAA, 0x00)] + [0] * 12 + [sdm.pack_slot(0xA9, 0x01)])


def test_review_case():
    noise = sdm.pack_noise([256] * 4, 5)
    assert sdm.demap((24, 24, 24, 24), review_word(), noise, 12)[0] == 31
    assert sdm.demap((24, 24, 24, 24), review_word(), noise, 16)[0] == 18
    assert sdm.demap((24, 24, 24, 24), review_word(), noise, 13)[0] == 31
    assert sdm.demap((24, 24, 24, 24), review_word(), noise, 14)[0] == 18


def test_index_order_in_metric():
    word = sdm.pack_word([sdm.pack_slot(0xE2, 0x00), sdm.pack_slot(0x8B, 0x7F)])
    noise = sdm.pack_noise([16] * 4, 5)
    assert sdm.demap((24, -72, 24, 72), word, noise) == [11] * 7
    assert sdm.demap((72, 24, -72, 24), word, noise) == [-11] * 7


def test_hand_figures():
    word = sdm.pack_word([sdm.pack_slot(0xAA, 0x00), sdm.pack_slot(0xA9, 0x7F)])
    for scale, value in ((0, 31), (2, 24), (3, 12), (6, 2), (11, 0)):
        assert sdm.demap((4, 24, 24, 24), word, sdm.pack_noise([256] * 4, scale)) == [value] * 7


def test_candidate_counts_accepted():
    word = sdm.pack_word([0] * 12 + [sdm.pack_slot(0x00, 0x2A)])
    noise = sdm.pack_noise([256] * 4, 5)
    assert sdm.demap((0, 0, 0, 0), word, noise, 8) == [31] * 7
    assert sdm.demap((0, 0, 0, 0), word, noise, 12) == [31] * 7
    assert sdm.demap((0, 0, 0, 0), word, noise, 16) == [31, -31, 31, -31, 31, -31, 31]
    for candidates in range(8, 17):
        sdm.demap((1, 2, 3, 4), sdm.standard_word(0xAA), noise, candidates)


def test_packing():
    assert sdm.unpack_samples(sdm.pack_samples((-128, -1, 0, 127))) == (-128, -1, 0, 127)
    assert sdm.pack_samples((1, -1, 0, 127)) == 0x7F00FF01
    assert sdm.pack_llrs([-31, 31, -1, 0, 1, 18, -18]) == sum(
        value << (6 * bit) for bit, value in enumerate([0x21, 0x1F, 0x3F, 0, 1, 0x12, 0x2E]))
    assert sdm.unpack_llrs(sdm.pack_llrs([-31, 31, -1, 0, 1, 18, -18])) == [-31, 31, -1, 0, 1, 18, -18]
    assert sdm.unpack_noise(sdm.pack_noise([1, 2, 3, 1023], 63)) == ((1, 2, 3, 1023), 63)


# committed test inputs

def test_committed_cases_are_fresh(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_cases.py"), "--out", str(tmp_path)], check=True)
    for name in GENERATED:
        assert (CASES / name).read_text() == (tmp_path / name).read_text(), name
        assert (CASES / name).read_text().startswith("// generated by tests/cases/make_cases.py\n")


@pytest.mark.parametrize("name, candidates", [("vectors.hex", sdm.CANDIDATES), ("vectors_c16.hex", 16)])
def test_vector_layout(name, candidates):
    noise = [int(line, 16) for line in data_lines(CASES / "noise_default.hex")]
    table = [int(line, 16) for line in data_lines(CASES / "standard_table.hex")]
    lines = data_lines(CASES / name)
    assert len(noise) == 32 and len(table) == 256 and len(lines) >= 300
    assert f"// CANDIDATES {candidates}" in (CASES / name).read_text().splitlines()[:3]

    standard = 0
    covered = set()
    for line in lines:
        assert len(line) == 97
        vector = int(line, 16)
        samples = sdm.unpack_samples(vector >> 356)
        slot = (vector >> 348) & 0xFF
        word = (vector >> 92) & ((1 << 256) - 1)
        noise_word = (vector >> 44) & ((1 << 48) - 1)
        llrs = vector & ((1 << 44) - 1)
        assert slot < 32 and noise_word == noise[slot] and llrs < 1 << 42
        assert sdm.demap(samples, word, noise_word, candidates) == sdm.unpack_llrs(llrs)
        standard += word == table[sdm.cell_address(samples)]
        covered.update(("sample", dimension, sample) for dimension, sample in enumerate(samples))
        covered.add(("scale", min(sdm.unpack_noise(noise_word)[1], 11)))
        covered.add(("upper slots", sdm.demap(samples, word, noise_word, 12) != sdm.demap(samples, word, noise_word, 16)))
    assert standard >= 150
    assert all(("sample", dimension, sample) in covered for dimension in range(4) for sample in BOUNDARY_SAMPLES)
    assert all(("scale", scale) in covered for scale in range(12))
    assert ("upper slots", True) in covered


def test_review_vector():
    noise = sdm.pack_noise([256] * 4, 5)
    prefix = f"{sdm.pack_samples((24, 24, 24, 24)):08x}00{review_word():064x}{noise:012x}"
    expected = {"vectors.hex": 31, "vectors_c16.hex": 18}
    for name, value in expected.items():
        lines = [line for line in data_lines(CASES / name) if line.startswith(prefix)]
        assert len(lines) == 1
        assert sdm.unpack_llrs(int(lines[0][len(prefix):], 16))[0] == value
