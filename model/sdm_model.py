import argparse
import pathlib
import re

LEVELS = (-72, -24, 24, 72)
DIMENSIONS = ("XI", "XQ", "YI", "YQ")
LABEL_BITS = 7
SLOTS = 16

# the tile's candidate count, taken from the RTL's own setting
CONFIG = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "sdm_config.vh"
CANDIDATES = int(re.search(r"`define\s+SDM_CANDIDATES\s+(\d+)", CONFIG.read_text())[1])
TERM_MAX = 1023
METRIC_MAX = 1023
LLR_MAX = 31

# region bounds and sphere lists, as level codes
REGION_LOW = (-128, -48, 0, 48)
SPHERES = ((0, 1), (0, 1, 2), (1, 2, 3), (2, 3))

# region centres doubled, so that -88.5 and 23.5 stay integers
CENTRES_DOUBLED = (-177, -49, 47, 175)


# lattice index and labels

def level_codes(index):
    return tuple((index >> (2 * dimension)) & 3 for dimension in range(4))


def lattice_index(codes):
    return sum(code << (2 * dimension) for dimension, code in enumerate(codes))


def gray_bits(index):
    return index ^ ((index >> 1) & 0x55)


def label(index):
    return gray_bits(index) & ((1 << LABEL_BITS) - 1)


def in_subset(index):
    return bin(gray_bits(index)).count("1") % 2 == 0


SUBSET = tuple(index for index in range(256) if in_subset(index))


# word packing

def pack_samples(samples):
    return sum((sample & 0xFF) << (8 * dimension) for dimension, sample in enumerate(samples))


def unpack_samples(word):
    fields = ((word >> (8 * dimension)) & 0xFF for dimension in range(4))
    return tuple(field - 256 if field & 0x80 else field for field in fields)


def pack_slot(index, label_value, valid=1):
    return (valid << 15) | (label_value << 8) | index


def unpack_slot(slot):
    return (slot >> 15) & 1, (slot >> 8) & 0x7F, slot & 0xFF


def pack_word(slots):
    assert len(slots) <= SLOTS
    return sum(slot << (16 * position) for position, slot in enumerate(slots))


def word_slots(word):
    return [(word >> (16 * position)) & 0xFFFF for position in range(SLOTS)]


def pack_noise(weights, scale):
    assert all(0 <= weight < 1024 for weight in weights) and 0 <= scale < 64
    return sum(weight << (10 * dimension) for dimension, weight in enumerate(weights)) | (scale << 40)


def unpack_noise(word):
    weights = tuple((word >> (10 * dimension)) & 0x3FF for dimension in range(4))
    return weights, (word >> 40) & 0x3F


def pack_llrs(llrs):
    return sum((value & 0x3F) << (6 * bit) for bit, value in enumerate(llrs))


def unpack_llrs(word):
    fields = ((word >> (6 * bit)) & 0x3F for bit in range(LABEL_BITS))
    return [field - 64 if field & 0x20 else field for field in fields]


# cells

def region(sample):
    assert -128 <= sample <= 127
    return sum(1 for low in REGION_LOW[1:] if sample >= low)


def cell_address(samples):
    return lattice_index(region(sample) for sample in samples)


def standard_candidates(cell):
    spheres = [SPHERES[code] for code in level_codes(cell)]
    centres = [CENTRES_DOUBLED[code] for code in level_codes(cell)]
    inside = [index for index in SUBSET
              if all(code in sphere for code, sphere in zip(level_codes(index), spheres))]

    def distance(index):
        return sum((centre - 2 * LEVELS[code]) ** 2 for centre, code in zip(centres, level_codes(index)))

    return sorted(inside, key=lambda index: (distance(index), index))


def standard_word(cell):
    return pack_word([pack_slot(index, label(index)) for index in standard_candidates(cell)[:SLOTS]])


def standard_table():
    return [standard_word(cell) for cell in range(256)]


# arithmetic

def term(weight, sample, level):
    return min(TERM_MAX, (weight * (sample - level) ** 2) >> 10)


def terms(samples, weights):
    return [[term(weight, sample, level) for level in LEVELS] for sample, weight in zip(samples, weights)]


def metric(term_table, index):
    return min(METRIC_MAX, sum(term_table[dimension][code] for dimension, code in enumerate(level_codes(index))))


def scaled(difference, scale):
    if scale == 0:
        return difference
    return (difference + (1 << (scale - 1))) >> scale


def llr(set_minimum, clear_minimum, scale):
    if set_minimum is None:
        return LLR_MAX
    if clear_minimum is None:
        return -LLR_MAX
    return max(-LLR_MAX, min(LLR_MAX, scaled(set_minimum - clear_minimum, scale)))


def minima(word, term_table, candidates=CANDIDATES):
    assert 1 <= candidates <= SLOTS
    set_minima = [None] * LABEL_BITS
    clear_minima = [None] * LABEL_BITS
    for slot in word_slots(word)[:candidates]:
        valid, label_value, index = unpack_slot(slot)
        if not valid:
            continue
        value = metric(term_table, index)
        for bit in range(LABEL_BITS):
            best = set_minima if (label_value >> bit) & 1 else clear_minima
            if best[bit] is None or value < best[bit]:
                best[bit] = value
    return set_minima, clear_minima


def demap(samples, word, noise, candidates=CANDIDATES):
    weights, scale = unpack_noise(noise)
    set_minima, clear_minima = minima(word, terms(samples, weights), candidates)
    return [llr(set_minima[bit], clear_minima[bit], scale) for bit in range(LABEL_BITS)]


def demap_packed(sample_word, word, noise, candidates=CANDIDATES):
    return pack_llrs(demap(unpack_samples(sample_word), word, noise, candidates))


def candidate_counts():
    return [min(SLOTS, len(standard_candidates(cell))) for cell in range(256)]


def main():
    parser = argparse.ArgumentParser(description="demap one symbol against the standard table")
    parser.add_argument("samples", type=int, nargs=4, metavar="SAMPLE", help="XI XQ YI YQ")
    parser.add_argument("--weights", type=int, nargs=4, default=[256] * 4)
    parser.add_argument("--scale", type=int, default=5)
    parser.add_argument("--candidates", type=int, default=CANDIDATES)
    arguments = parser.parse_args()

    cell = cell_address(arguments.samples)
    noise = pack_noise(arguments.weights, arguments.scale)
    llrs = demap(arguments.samples, standard_word(cell), noise, arguments.candidates)
    print(f"cell {cell:02x}  llr {llrs}  packed {pack_llrs(llrs):011x}")


if __name__ == "__main__":
    main()
