from kpse.stats import (BlockStats, block_stats, ctu_statistics, image_beats,
                        image_from_beats, statistics_words, tuser_of, valid_size)

from checks import expect, flat_image, image_of


def image_with_block(pattern, bx: int = 0, by: int = 0, background: int = 0):
    """Place an 8x8 pattern p[r][c] at block (bx, by) of an otherwise flat CTU."""
    def sample(x, y):
        if x // 8 == bx and y // 8 == by:
            return pattern[y % 8][x % 8]
        return background
    return image_of(sample)


def pattern_of(function):
    return [[function(r, c) for c in range(8)] for r in range(8)]


def test_flat_block():
    stats = block_stats(flat_image(100), 0, 0)
    expect("flat block", stats, BlockStats(sum=6400, sq=640000, gh=0, gv=0))


def test_horizontal_ramp():
    image = image_with_block(pattern_of(lambda r, c: 10 * c))
    expect("horizontal ramp", block_stats(image, 0, 0),
           BlockStats(sum=2240, sq=112000, gh=560, gv=0))


def test_vertical_ramp():
    image = image_with_block(pattern_of(lambda r, c: 10 * r))
    expect("vertical ramp", block_stats(image, 0, 0),
           BlockStats(sum=2240, sq=112000, gh=0, gv=560))


def test_single_sample_inside_and_at_corner():
    inside = image_with_block(pattern_of(lambda r, c: 1023 if (r, c) == (3, 4) else 0))
    expect("single sample inside", block_stats(inside, 0, 0),
           BlockStats(sum=1023, sq=1046529, gh=2046, gv=2046))

    corner = image_with_block(pattern_of(lambda r, c: 1023 if (r, c) == (0, 0) else 0))
    expect("single sample at corner", block_stats(corner, 0, 0),
           BlockStats(sum=1023, sq=1046529, gh=1023, gv=1023))


def test_field_maxima_fit_their_widths():
    full = block_stats(flat_image(1023), 0, 0)
    expect("SUM of a full-scale block", full.sum, 65472)
    expect("SQ of a full-scale block", full.sq, 66977856)
    expect("SQ below 2^26", full.sq < 1 << 26, True)

    checker = block_stats(image_of(lambda x, y: 1023 * ((x + y) % 2)), 0, 0)
    expect("checkerboard", checker, BlockStats(sum=32736, sq=33488928, gh=57288, gv=57288))


def test_word_layout():
    stats = BlockStats(sum=1023, sq=1046529, gh=2046, gv=1023)
    word = stats.word()
    expect("SUM bits 15:0", word & 0xFFFF, 1023)
    expect("SQ bits 41:16", (word >> 16) & ((1 << 26) - 1), 1046529)
    expect("GH bits 57:42", (word >> 42) & 0xFFFF, 2046)
    expect("GV bits 73:58", (word >> 58) & 0xFFFF, 1023)
    expect("bits 127:74", word >> 74, 0)
    expect("word round trip", BlockStats.from_word(word), stats)


def test_gradients_stay_inside_the_block():
    image = image_of(lambda x, y: 100 if x < 8 else 900)
    stats = ctu_statistics(image)
    expect("left block", stats[0], BlockStats(6400, 640000, 0, 0))
    expect("right block", stats[1], BlockStats(57600, 51840000, 0, 0))


def test_address_is_16_by_plus_bx():
    image = image_with_block(pattern_of(lambda r, c: 7), bx=5, by=9)
    words = statistics_words(image)
    expect("words per CTU", len(words), 256)
    nonzero = [address for address, word in enumerate(words) if word]
    expect("address of block (5, 9)", nonzero, [16 * 9 + 5])


def test_source_beats():
    image = image_of(lambda x, y: (x + 3 * y) % 1024)
    beats = image_beats(image)
    expect("beats per CTU", len(beats), 2048)

    # Beat 17 carries row 1, samples 8 to 15
    fields = [(beats[17] >> (10 * i)) & 0x3FF for i in range(8)]
    expect("samples of beat 17", fields, [8 + i + 3 for i in range(8)])
    expect("beat width", max(beats).bit_length() <= 80, True)
    expect("beat round trip", image_from_beats(beats), image)


def test_valid_size_from_src_tuser():
    expect("whole CTU", valid_size(0xFF), (16, 16))
    expect("96 rows and 80 columns", valid_size(0xB9), (10, 12))
    expect("tuser of 10x12 blocks", tuser_of(10, 12), 0xB9)
    expect("one block", valid_size(0x00), (1, 1))
