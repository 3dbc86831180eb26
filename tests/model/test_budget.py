from kpse.budget import Grant, child_need, fund, share_forced, share_grant, split_minimum, split_need
from kpse.candidates import BT_H, BT_V, CHILD_SHIFTS, QT, TT_H, TT_V, Candidate, children, ctu_root
from kpse.registers import RESET
from kpse.search import NEVER, search
from kpse.stats import ctu_statistics

from checks import checker_image, expect


def cu(width: int, height: int) -> Candidate:
    return Candidate(0, 0, width // 8, height // 8)


def test_child_needs():
    table = {
        (8, 8): (1, 1),
        (16, 8): (2, 2),
        (32, 8): (4, 4),
        (16, 16): (8, 5),
        (32, 16): (16, 10),
        (64, 16): (32, 20),
        (32, 32): (48, 21),
        (64, 32): (96, 42),
        (64, 64): (256, 85),
        (128, 64): (512, 170),
    }
    for (width, height), need in table.items():
        expect(f"need of {width}x{height}", child_need(cu(width, height)), need)


def test_split_minimum_and_need():
    root = ctu_root()
    expect("QT minimum of the CTU", split_minimum(children(root, QT)), (256, 4))
    expect("QT need of the CTU", split_need(children(root, QT)), (1024, 340))
    expect("BT_H minimum of the CTU", split_minimum(children(root, BT_H)), (256, 2))
    expect("BT_H need of the CTU", split_need(children(root, BT_H)), (1024, 340))

    quadrant = cu(64, 64)
    expect("TT_H minimum of 64x64", split_minimum(children(quadrant, TT_H)), (64, 3))
    expect("TT_H need of 64x64", split_need(children(quadrant, TT_H)), (160, 82))


def ranked(parent: Candidate, *codes: int):
    return [(code, children(parent, code)) for code in codes]


def test_fund_the_ctu_root():
    # 1,750 blocks less the root's 256, and 256 records less its own
    grants, blocks, records = fund(1494, 255, ranked(ctu_root(), QT, BT_H, BT_V))
    expect("grants", grants, [Grant(QT, 1024, 255)])
    expect("left for the carry", (blocks, records), (470, 0))


def test_fund_skips_a_split_whose_minimum_does_not_fit():
    parent = cu(32, 32)

    # QT needs 4 records and is skipped; BT_V needs 2 and takes what is left
    grants, blocks, records = fund(30, 3, ranked(parent, QT, BT_V))
    expect("grants", grants, [Grant(BT_V, 30, 3)])
    expect("left", (blocks, records), (0, 0))

    # TT_H takes its need in blocks and all records, so BT_V is skipped
    grants, blocks, records = fund(40, 5, ranked(parent, TT_H, BT_V))
    expect("grants", grants, [Grant(TT_H, 24, 5)])
    expect("left", (blocks, records), (16, 0))


def test_fund_in_rank_order_up_to_need():
    parent = cu(64, 64)
    grants, blocks, records = fund(600, 200, ranked(parent, TT_H, QT, BT_H))
    expect("grants", grants,
           [Grant(TT_H, 160, 82), Grant(QT, 192, 84), Grant(BT_H, 192, 34)])
    expect("left", (blocks, records), (56, 0))


def test_share_a_qt_grant():
    kids = children(ctu_root(), QT)
    shares = share_grant(Grant(QT, 1024, 255), kids, CHILD_SHIFTS[QT])
    expect("QT shares", shares, [(256, 66), (256, 63), (256, 63), (256, 63)])


def test_share_a_tt_grant_with_rounding():
    kids = children(cu(64, 64), TT_H)

    # Blocks: rest 99, so 24, 49 and 24 with 2 left to the first child
    shares = share_grant(Grant(TT_H, 163, 82), kids, CHILD_SHIFTS[TT_H])
    expect("TT_H shares", shares, [(16 + 24 + 2, 1 + 19 + 2), (32 + 49, 1 + 39), (16 + 24, 1 + 19)])
    expect("blocks kept", sum(share[0] for share in shares), 163)
    expect("records kept", sum(share[1] for share in shares), 82)


def test_share_a_minimum_grant():
    kids = children(cu(32, 16), BT_V)
    shares = share_grant(Grant(BT_V, 8, 2), kids, CHILD_SHIFTS[BT_V])
    expect("each child its area and one record", shares, [(4, 1), (4, 1)])


def test_forced_shares():
    expect("four children", share_forced(1750, 255, 4),
           [(439, 66), (437, 63), (437, 63), (437, 63)])
    expect("two children", share_forced(1001, 7, 2), [(501, 4), (500, 3)])
    expect("one child", share_forced(77, 5, 1), [(77, 5)])


# Worked example: a CTU in which every legal split survives with equal gains

def every_split_search(eval_budget: int = 1750, valid=(16, 16)):
    registers = RESET.with_values(gain_threshold=0, eval_budget=eval_budget)
    stats = ctu_statistics(checker_image())
    return search(stats, valid[0], valid[1], registers, lambda c: 10 * c.area, NEVER)


def grants_of(pop):
    return [(grant.code, grant.blocks, grant.records) for grant in pop.grants]


def test_worked_example_root_and_first_quadrant():
    pops = every_split_search().pops

    # Root: S = 1750 - 256, R = 255. QT takes its need in blocks and every record.
    expect("root ranking", pops[0].evaluation.ranked, [QT, BT_H, BT_V])
    expect("root grants", grants_of(pops[0]), [(QT, 1024, 255)])

    # First quadrant: its QT share (256, 66) plus the root's 470 blocks of carry
    quadrant = pops[1]
    expect("first quadrant", quadrant.candidate.geometry, (0, 0, 8, 8))
    expect("all five survive below", quadrant.evaluation.ranked, [QT, BT_H, BT_V, TT_H, TT_V])
    expect("first quadrant allowance", (quadrant.blocks, quadrant.records), (726, 66))
    expect("first quadrant grants", grants_of(quadrant), [(QT, 192, 65)])

    # First 32x32: 16 + 128 / 4 blocks and 1 + 61 / 4 + 1 records, plus the carry
    first = pops[2]
    expect("first 32x32 allowance", (first.blocks, first.records), (48 + 470, 17))
    expect("first 32x32 grants", grants_of(first), [(QT, 32, 16)])

    # First 16x16: 3 records after its charge, below the QT minimum of 4
    leaf_parent = pops[3]
    expect("first 16x16 allowance", (leaf_parent.blocks, leaf_parent.records), (8 + 470, 4))
    expect("first 16x16 grants", grants_of(leaf_parent), [(BT_H, 4, 3)])


def test_worked_example_searches_every_quadrant_below_64x64():
    pops = every_split_search().pops
    quadrants = [pop for pop in pops if pop.parent == 0]
    expect("quadrants", [pop.candidate.geometry for pop in quadrants],
           [(0, 0, 8, 8), (8, 0, 8, 8), (0, 8, 8, 8), (8, 8, 8, 8)])

    for quadrant in quadrants:
        below = [pop for pop in pops if pop.index != quadrant.index
                 and descends(pops, pop.index, quadrant.index)]
        name = f"quadrant at {quadrant.candidate.geometry[:2]}"
        expect(f"{name} funds a split", len(quadrant.grants) > 0, True)
        expect(f"{name} searched down to 8 samples",
               min(min(pop.candidate.w, pop.candidate.h) for pop in below), 1)
        expect(f"{name} has a 32x32 level", sum(pop.depth == 2 for pop in below), 4)


def descends(pops, index, ancestor):
    while index is not None:
        if index == ancestor:
            return True
        index = pops[index].parent
    return False


def test_no_request_passes_its_allowance():
    for budget in (0x100, 0x6D6, 0xFFFF):
        for valid in ((16, 16), (16, 12), (10, 12), (3, 16), (1, 1)):
            result = every_split_search(budget, valid)
            name = f"budget {budget}, valid {valid}"
            expect(f"{name}: samples priced within EVAL_BUDGET",
                   sum(c.area for c in result.requests) <= budget, True)
            expect(f"{name}: pops within 256", len(result.pops) <= 256, True)
            expect(f"{name}: nothing discarded", result.discarded, [])
            for pop in result.pops:
                charge = pop.candidate.area if pop.priced else 0
                expect(f"{name}: pop {pop.index} pays its charge",
                       pop.blocks >= charge and pop.records >= 1, True)
