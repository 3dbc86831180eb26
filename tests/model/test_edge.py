import random

from kpse.candidates import (BT_H, BT_V, QT, Candidate, forced_split, is_forced,
                             legal_splits, present_children)
from kpse.registers import RESET
from kpse.search import search
from kpse.stats import ctu_statistics

from checks import expect, image_of


def textured(seed: int):
    rng = random.Random(seed)
    return image_of(lambda x, y: (x * 7 + y * 3 + rng.randrange(64)) % 1024)


def forced_pops(valid_w: int, valid_h: int):
    stats = ctu_statistics(textured(1))
    result = search(stats, valid_w, valid_h, RESET, lambda c: 8 * c.area * c.area)
    return result, [pop.candidate.geometry for pop in result.pops if pop.forced]


def test_forced_split_choice():
    expect("square crossing the bottom", forced_split(Candidate(0, 0, 8, 8), 16, 12), QT)
    expect("32x16 crossing the bottom", forced_split(Candidate(0, 0, 4, 2, 1, 1), 4, 1), BT_H)
    expect("32x16 crossing the right", forced_split(Candidate(0, 0, 4, 2, 1, 1), 3, 2), BT_V)
    expect("32x32 at multi-type depth 1 crossing both",
           forced_split(Candidate(0, 0, 4, 4, 1, 1), 3, 3), BT_H)


def test_children_outside_are_not_candidates():
    kids = present_children(Candidate(8, 8, 8, 8, 1), 10, 12)
    expect("present children of 64x64 at (8, 8)",
           [(index, kid.geometry) for index, kid in kids],
           [(0, (8, 8, 4, 4))])
    kids = present_children(Candidate(0, 8, 8, 8, 1), 16, 12)
    expect("present children of 64x64 at (0, 8)",
           [(index, kid.geometry) for index, kid in kids],
           [(0, (0, 8, 4, 4)), (1, (4, 8, 4, 4))])


def test_96_rows():
    result, forced = forced_pops(16, 12)
    expect("forced candidates", forced, [(0, 0, 16, 16), (0, 8, 8, 8), (8, 8, 8, 8)])
    expect("forced shares of the CTU", (result.pops[1].blocks, result.pops[1].records),
           (439, 66))


def test_partial_width():
    _, forced = forced_pops(10, 16)
    expect("forced candidates", forced,
           [(0, 0, 16, 16), (8, 0, 8, 8), (8, 0, 4, 4), (8, 4, 4, 4),
            (8, 8, 8, 8), (8, 8, 4, 4), (8, 12, 4, 4)])


def test_partial_width_and_height():
    result, forced = forced_pops(10, 12)
    expect("forced candidates", forced,
           [(0, 0, 16, 16), (8, 0, 8, 8), (8, 0, 4, 4), (8, 4, 4, 4),
            (0, 8, 8, 8), (8, 8, 8, 8), (8, 8, 4, 4)])

    for pop in result.pops:
        c = pop.candidate
        expect(f"pop {pop.index} starts inside", (c.x < 10, c.y < 12), (True, True))
        expect(f"pop {pop.index} forced", pop.forced, is_forced(c, 10, 12))
        if pop.forced:
            expect(f"statistics of forced pop {pop.index}", pop.evaluation, None)
            expect(f"forced pop {pop.index} unpriced", pop.cost, None)
        else:
            expect(f"statistics of pop {pop.index}", pop.evaluation is not None,
                   bool(legal_splits(c)))


def test_forced_shares_go_to_present_children():
    result, _ = forced_pops(10, 12)
    pops = {pop.candidate.geometry: pop for pop in result.pops}

    # 64x64 at (8, 8) has one present child, which takes all of S and R
    parent = pops[(8, 8, 8, 8)]
    child = pops[(8, 8, 4, 4)]
    expect("S and R passed whole",
           (child.blocks - child.carry_blocks, child.records - child.carry_records),
           (parent.blocks, parent.records - 1))


def test_padding_outside_the_valid_area_is_never_read():
    rng = random.Random(9)
    base = textured(2)
    padded = [[base[y][x] if x < 80 and y < 96 else rng.randrange(1024)
               for x in range(128)] for y in range(128)]
    def price(c):
        return 8 * c.area * c.area

    first = search(ctu_statistics(base), 10, 12, RESET, price)
    second = search(ctu_statistics(padded), 10, 12, RESET, price)
    expect("requests", second.requests, first.requests)
    expect("best", second.best, first.best)
