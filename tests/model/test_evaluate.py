from kpse.candidates import BT_H, BT_V, QT, TT_H, TT_V, Candidate
from kpse.evaluate import evaluate, node_sets
from kpse.registers import RESET
from kpse.stats import BlockStats, ctu_statistics

from checks import checker_image, expect, image_of


def stats_of_blocks(blocks: dict[tuple[int, int], BlockStats]) -> list[BlockStats]:
    empty = BlockStats(0, 0, 0, 0)
    return [blocks.get((address % 16, address // 16), empty) for address in range(256)]


def test_node_sets_of_a_32x32():
    # Give block (bx, by) a SUM of 1 + bx + 4 * by, so each set's SUM names its blocks
    stats = stats_of_blocks({(bx, by): BlockStats(1 + bx + 4 * by, 0, 0, 0)
                             for bx in range(4) for by in range(4)})
    sets = node_sets(stats, Candidate(0, 0, 4, 4))
    sums = {code: [child.sum for child in sets.children[code]] for code in sets.children}

    expect("own", sets.own.sum, sum(range(1, 17)))
    expect("QT", sums[QT], [1 + 2 + 5 + 6, 3 + 4 + 7 + 8, 9 + 10 + 13 + 14, 11 + 12 + 15 + 16])
    expect("BT_H", sums[BT_H], [sum(range(1, 9)), sum(range(9, 17))])
    expect("BT_V", sums[BT_V], [1 + 2 + 5 + 6 + 9 + 10 + 13 + 14, 3 + 4 + 7 + 8 + 11 + 12 + 15 + 16])
    expect("TT_H", sums[TT_H], [1 + 2 + 3 + 4, sum(range(5, 13)), 13 + 14 + 15 + 16])
    expect("TT_V", sums[TT_V], [1 + 5 + 9 + 13, 2 + 3 + 6 + 7 + 10 + 11 + 14 + 15, 4 + 8 + 12 + 16])
    expect("blocks of the TT_H middle", sets.children[TT_H][1].blocks, 8)


def test_mean_and_variance_truncate():
    # Half the samples 0 and half 3: SUM 96, SQ 288 over 2^6 samples
    image = image_of(lambda x, y: 3 if x % 8 >= 4 else 0)
    sets = node_sets(ctu_statistics(image), Candidate(0, 0, 1, 1))
    expect("mean", sets.own.mean, 96 >> 6)
    expect("var", sets.own.var, (288 >> 6) - 1)


def test_halves_of_different_levels():
    # 16x16 with the top row of blocks at 100 and the bottom row at 300
    image = image_of(lambda x, y: 100 if y < 8 else 300)
    registers = RESET
    result = evaluate(ctu_statistics(image), Candidate(0, 0, 2, 2), registers)

    expect("V", result.variance, 50000 - 200 * 200)
    expect("gradients", (result.gh, result.gv), (0, 0))
    expect("legal", result.legal, [QT, BT_H, BT_V])
    expect("gains", result.gains, {QT: 10000, BT_H: 10000, BT_V: 10000 - 2 * (10000 >> 1)})
    expect("BT_V fails the gain check", result.checks[BT_V].gain, False)
    expect("ranked, ties to the lower code", result.ranked, [QT, BT_H])
    expect("skip mask", result.skip_mask, 0b11100)


def test_gain_can_be_negative():
    # Left block: 8 zeros and 56 twos. Right block: 16 ones and 48 zeros.
    image = image_of(lambda x, y: (0 if y == 0 else 2) if x < 8 else (1 if y < 2 else 0))
    registers = RESET.with_values(flat_threshold=0, gain_threshold=0, dir_threshold=0)
    result = evaluate(ctu_statistics(image), Candidate(0, 0, 2, 1), registers)

    # Parent: SUM 128, SQ 240 over 2^7. Children var 3 - 1 = 2 and 0 - 0 = 0.
    expect("V", result.variance, (240 >> 7) - (128 >> 7) ** 2)
    expect("gain", result.gains, {BT_V: 0 - (2 >> 1) - (0 >> 1)})
    expect("ranked", result.ranked, [])


def test_flatness():
    image = image_of(lambda x, y: 100 if y < 8 else 108)
    candidate = Candidate(0, 0, 2, 2)
    stats = ctu_statistics(image)

    # V = (104^2 + 16) - 104^2 = 16
    at_threshold = evaluate(stats, candidate, RESET.with_values(flat_threshold=16))
    above = evaluate(stats, candidate, RESET.with_values(flat_threshold=17))
    expect("V", at_threshold.variance, 16)
    expect("V equal to FLAT_THRESHOLD", at_threshold.ranked, [QT, BT_H])
    expect("V below FLAT_THRESHOLD", above.ranked, [])
    expect("flat check", above.checks[QT].flat, False)


def test_direction():
    # p[r][c] = 2c + r in every block: GH = 112 and GV = 56 a block
    image = image_of(lambda x, y: 2 * (x % 8) + y % 8)
    stats = ctu_statistics(image)
    candidate = Candidate(0, 0, 4, 4)
    loose = RESET.with_values(gain_threshold=0, flat_threshold=0)

    # 16 * GVP equals 8 * GHP, which is not below it
    at_limit = evaluate(stats, candidate, loose)
    expect("GHP, GVP", (at_limit.gh, at_limit.gv), (16 * 112, 16 * 56))
    expect("BT_H at the limit", at_limit.checks[BT_H].direction, True)
    expect("TT_H at the limit", at_limit.checks[TT_H].direction, True)

    steeper = evaluate(stats, candidate, loose.with_values(dir_threshold=9))
    expect("BT_H with T = 9", steeper.checks[BT_H].direction, False)
    expect("TT_H with T = 9", steeper.checks[TT_H].direction, False)
    expect("BT_V with T = 9", steeper.checks[BT_V].direction, True)
    expect("TT_V with T = 9", steeper.checks[TT_V].direction, True)
    expect("QT has no direction check", steeper.checks[QT].direction, True)

    # Only DIR_THRESHOLD[4:0] counts: 0x29 acts as 9
    masked = evaluate(stats, candidate, loose.with_values(dir_threshold=0x29))
    expect("checks with 0x29", masked.checks, steeper.checks)

    # T = 31 against a vertical ramp turns the test around
    vertical = evaluate(ctu_statistics(image_of(lambda x, y: 10 * (y % 8))), candidate,
                        loose.with_values(dir_threshold=31))
    expect("BT_V across a vertical ramp", vertical.checks[BT_V].direction, False)
    expect("BT_H across a vertical ramp", vertical.checks[BT_H].direction, True)


def test_equal_gains_rank_in_code_order():
    registers = RESET.with_values(gain_threshold=0)
    result = evaluate(ctu_statistics(checker_image()), Candidate(0, 0, 8, 8), registers)
    expect("V", result.variance, 2500)
    expect("gains", result.gains, {QT: 0, BT_H: 0, BT_V: 0, TT_H: 0, TT_V: 0})
    expect("ranked", result.ranked, [QT, BT_H, BT_V, TT_H, TT_V])


def test_ranking_by_gain():
    # 32x32 with its top eight rows at 900 and the rest at 100: V = 210000 - 300^2
    image = image_of(lambda x, y: 900 if y < 8 else 100)
    result = evaluate(ctu_statistics(image), Candidate(0, 0, 4, 4), RESET)

    expect("V", result.variance, 120000)
    expect("gains", result.gains, {
        QT: 120000 - 2 * (160000 >> 2),
        BT_H: 120000 - (160000 >> 1),
        BT_V: 120000 - 2 * (120000 >> 1),
        TT_H: 120000,
        TT_V: 120000 - (120000 >> 2) - (120000 >> 1) - (120000 >> 2),
    })
    expect("ranked by gain, ties to the lower code", result.ranked, [TT_H, QT, BT_H])
