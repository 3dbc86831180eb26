from kpse.candidates import BT_H, BT_V, NONE, QT, TT_H, Candidate
from kpse.ctu import ZeroResidualEngine, engine_price, run_ctu
from kpse.pricing import MAX_COST
from kpse.registers import RESET
from kpse.search import NEVER, search
from kpse.stats import ctu_statistics, tuser_of
from kpse.tree import (best_tree, choose, chosen_tree, decode_request_word, decode_tree_word,
                       error_word, request_word, tree_word, tree_words)

from checks import expect, flat_image, quadrant_image


def test_ties_go_to_the_lower_code():
    expect("own cost against QT", choose(100, [(QT, 100)]), (100, NONE))
    expect("QT against BT_H", choose(120, [(BT_H, 90), (QT, 90)]), (90, QT))
    expect("BT_V against TT_H", choose(None, [(TT_H, 80), (BT_V, 80)]), (80, BT_V))
    expect("least wins", choose(100, [(QT, 101), (BT_H, 99)]), (99, BT_H))
    expect("forced with nothing complete", choose(None, []), (MAX_COST, NONE))


def quadrant_pops():
    stats = ctu_statistics(quadrant_image((100, 300, 500, 700)))
    return search(stats, 16, 16, RESET, lambda c: 1, NEVER).pops


def test_best_tree_over_priced_cus():
    pops = quadrant_pops()

    equal = {0: 100, 1: 25, 2: 25, 3: 25, 4: 25}
    expect("sum equal to own cost", best_tree(pops, equal)[0], (100, NONE))

    cheaper = {0: 100, 1: 24, 2: 25, 3: 25, 4: 25}
    expect("sum below own cost", best_tree(pops, cheaper)[0], (99, QT))

    missing = {0: 100, 1: 24, 2: 25, 3: 25}
    expect("a quadrant not in the set", best_tree(pops, missing)[0], (100, NONE))

    abandoned = best_tree(pops, cheaper, abandoned={(0, QT)})
    expect("abandoned split", abandoned[0], (100, NONE))


def test_split_sums_saturate():
    pops = quadrant_pops()
    costs = {0: MAX_COST, 1: MAX_COST - 1, 2: 5, 3: 0, 4: 0}
    expect("saturated sum ties with own cost", best_tree(pops, costs)[0], (MAX_COST, NONE))
    costs = {0: MAX_COST, 1: MAX_COST - 6, 2: 5, 3: 0, 4: 0}
    expect("sum one below the limit", best_tree(pops, costs)[0], (MAX_COST - 1, QT))


def test_tree_beats_in_pre_order():
    pops = quadrant_pops()
    best = best_tree(pops, {0: 100, 1: 24, 2: 25, 3: 25, 4: 22})
    nodes = chosen_tree(pops, best)
    expect("nodes", [(node.candidate.geometry, node.split, node.cost) for node in nodes],
           [((0, 0, 16, 16), QT, 96), ((0, 0, 8, 8), NONE, 24), ((8, 0, 8, 8), NONE, 25),
            ((0, 8, 8, 8), NONE, 25), ((8, 8, 8, 8), NONE, 22)])

    words = tree_words(nodes, ctu=3)
    expect("root beat", words[0], 0x400 | 0x2000 | QT << 17 | 96 << 20 | 3 << 44)
    expect("second quadrant beat", words[2],
           8 | 3 << 8 | 3 << 11 | 1 << 14 | 25 << 20 | 3 << 44)
    expect("second quadrant fields", decode_tree_word(words[2]),
           {"x": 8, "y": 0, "log_w": 3, "log_h": 3, "depth": 1, "split": 0, "cost": 25,
            "ctu": 3, "error": 0, "reserved": 0})


def test_error_node():
    expect("error node of CTU 7", decode_tree_word(error_word(7)),
           {"x": 0, "y": 0, "log_w": 4, "log_h": 4, "depth": 0, "split": 0,
            "cost": 0xFFFFFF, "ctu": 7, "error": 1, "reserved": 0})


def test_request_word():
    c = Candidate(4, 6, 4, 2)
    expect("32x16 at (4, 6) of CTU 5", request_word(c, 5), 0x14A64)
    expect("fields", decode_request_word(request_word(c, 70000)),
           {"x": 4, "y": 6, "log_w": 2, "log_h": 1, "ctu": 70000 % 65536, "reserved": 0})


def test_tree_word_fields_wrap_and_fit():
    c = Candidate(15, 15, 1, 1, depth=5)
    word = tree_word(c, NONE, MAX_COST, ctu=65536 + 9)
    expect("fields", decode_tree_word(word),
           {"x": 15, "y": 15, "log_w": 0, "log_h": 0, "depth": 5, "split": 0,
            "cost": MAX_COST, "ctu": 9, "error": 0, "reserved": 0})
    expect("width", word < 1 << 61, True)


def test_flat_ctu_prices_only_the_root():
    result = run_ctu(flat_image(300), 0xFF, RESET, engine_price(ZeroResidualEngine(), RESET))
    expect("requests", result.requests, [request_word(Candidate(0, 0, 16, 16))])

    # Rate min(65535, 256^2) at lambda 8.0
    expect("tree", [decode_tree_word(word) for word in result.beats],
           [{"x": 0, "y": 0, "log_w": 4, "log_h": 4, "depth": 0, "split": 0,
             "cost": 8 * 65535, "ctu": 0, "error": 0, "reserved": 0}])


def test_zero_residual_engine_never_abandons():
    image = quadrant_image((100, 300, 500, 700))
    price = engine_price(ZeroResidualEngine(), RESET)
    result = run_ctu(image, tuser_of(16, 16), RESET, price)
    expect("nothing abandoned", result.search.abandoned, {})
    expect("tree", [(node.candidate.geometry, node.split, node.cost) for node in result.tree],
           [((0, 0, 16, 16), QT, 4 * 8 * 4096)]
           + [((x, y, 8, 8), NONE, 8 * 4096) for x, y in ((0, 0), (8, 0), (0, 8), (8, 8))])
