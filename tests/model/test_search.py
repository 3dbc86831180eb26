import random

from kpse.candidates import BT_H, NONE, QT
from kpse.pricing import MAX_COST
from kpse.registers import RESET
from kpse.search import AT_ONCE, NEVER, search
from kpse.stats import ctu_statistics
from kpse.tree import best_tree

from checks import banded_image, checker_image, corner_checker_image, expect, quadrant_image


def geometries(pops):
    return [pop.candidate.geometry for pop in pops]


def area_cost(c):
    return 10 * c.area


QUADRANTS = [(0, 0, 8, 8), (8, 0, 8, 8), (0, 8, 8, 8), (8, 8, 8, 8)]


def quadrant_search(price, abandon=NEVER, valid=(16, 16), max_pops=256):
    stats = ctu_statistics(quadrant_image((100, 300, 500, 700)))
    return search(stats, valid[0], valid[1], RESET, price, abandon, max_pops=max_pops)


def test_pop_records_of_four_flat_quadrants():
    result = quadrant_search(area_cost)
    pops = result.pops
    root = pops[0]

    expect("root ranking", root.evaluation.ranked, [QT, BT_H, 3])
    expect("root grants", [(grant.code, grant.blocks, grant.records) for grant in root.grants],
           [(QT, 1024, 255)])
    expect("candidates", geometries(pops), [(0, 0, 16, 16)] + QUADRANTS)
    expect("depths", [pop.depth for pop in pops], [0, 1, 1, 1, 1])
    expect("split groups", [(pop.parent, pop.split, pop.child) for pop in pops],
           [(None, NONE, 0), (0, QT, 0), (0, QT, 1), (0, QT, 2), (0, QT, 3)])
    expect("priced", [pop.priced for pop in pops], [True] * 5)

    # Each flat quadrant is a leaf, so its allowance passes on through the carry
    expect("allowances", [(pop.blocks, pop.records) for pop in pops],
           [(1750, 256), (256 + 470, 66), (256 + 662, 63 + 65),
            (256 + 854, 63 + 127), (256 + 1046, 63 + 189)])
    expect("carry at the end", (result.carry_blocks, result.carry_records),
           (1750 - 256 - 4 * 64, 256 - 5))
    expect("requests in pop order", [c.geometry for c in result.requests],
           [(0, 0, 16, 16)] + QUADRANTS)


def test_funded_splits_are_explored_in_code_order():
    stats = ctu_statistics(banded_image(3))
    result = search(stats, 16, 16, RESET, area_cost, NEVER)

    out_of_rank = [pop for pop in result.pops if len(pop.grants) > 1
                   and [grant.code for grant in pop.grants] != sorted(grant.code for grant in pop.grants)]
    expect("some pop funds splits out of code order", len(out_of_rank) > 0, True)

    for pop in result.pops:
        kids = [kid for kid in result.pops if kid.parent == pop.index]
        order = [(kid.split, kid.child) for kid in kids]
        expect(f"children of pop {pop.index} in code and child order", order, sorted(order))
        expect(f"children of pop {pop.index} all popped",
               len(kids), sum(pop.pushed.values()))

        # Each child's subtree is whole before its next sibling
        for kid, following in zip(kids, kids[1:]):
            expect(f"subtree of pop {kid.index} contiguous",
                   all(descends(result.pops, index, kid.index)
                       for index in range(kid.index, following.index)), True)


def descends(pops, index, ancestor):
    while index is not None:
        if index == ancestor:
            return True
        index = pops[index].parent
    return False


def test_pop_limit_discards_the_queue():
    costs = {(0, 0, 16, 16): 1000}
    result = quadrant_search(lambda c: costs.get(c.geometry, 1), max_pops=3)
    expect("pops", geometries(result.pops), [(0, 0, 16, 16)] + QUADRANTS[:2])
    expect("discarded", [entry.candidate.geometry for entry in result.discarded], QUADRANTS[3:1:-1])
    expect("root best with QT incomplete", result.best[0], (1000, NONE))


def test_forced_candidate_with_an_incomplete_split():
    result = quadrant_search(area_cost, valid=(16, 12), max_pops=2)
    expect("root forced", result.pops[0].forced, True)
    expect("root best", result.best[0], (MAX_COST, NONE))


def test_never_policy_keeps_the_pop_sequence():
    cheap = quadrant_search(area_cost)
    dear = quadrant_search(lambda c: MAX_COST)
    expect("pops", geometries(dear.pops), geometries(cheap.pops))
    expect("nothing abandoned", dear.abandoned, {})


# Abandonment

def test_abandon_qt_with_children_queued():
    costs = {(0, 0, 16, 16): 100, (0, 0, 8, 8): 100}
    result = quadrant_search(lambda c: costs.get(c.geometry, 1), AT_ONCE)

    expect("pops", geometries(result.pops), [(0, 0, 16, 16), (0, 0, 8, 8)])
    expect("abandoned after pop 1", result.abandoned, {(0, QT): 1})
    expect("removed", [entry.candidate.geometry for entry in result.removals[0].entries],
           QUADRANTS[3:0:-1])

    # q0 left 662 blocks and 65 records, and q1 to q3 held 256 and 63 each
    expect("carry", (result.carry_blocks, result.carry_records), (662 + 768, 65 + 189))
    expect("root best", result.best[0], (100, NONE))


def test_last_child_reaching_the_cost_does_not_abandon():
    costs = {(0, 0, 16, 16): 100, (8, 8, 8, 8): 100}
    result = quadrant_search(lambda c: costs.get(c.geometry, 1), AT_ONCE)
    expect("pops", len(result.pops), 5)
    expect("nothing abandoned", result.abandoned, {})
    expect("root best, ties to no split", result.best[0], (100, NONE))


def corner_search(price, delay=0, abandon=AT_ONCE):
    stats = ctu_statistics(corner_checker_image())
    registers = RESET.with_values(gain_threshold=0, flat_threshold=1)
    return search(stats, 16, 16, registers, price, abandon, delay)


def upper_half_cost(c):
    """Double cost for every multi-type CU in the upper half of the top-right quadrant."""
    inside = c.x >= 8 and c.y + c.h <= 4
    return 20 * c.area if inside and c.mt_depth >= 1 else 10 * c.area


def find(pops, geometry, mt_depth=None):
    for pop in pops:
        if pop.candidate.geometry == geometry and mt_depth in (None, pop.candidate.mt_depth):
            return pop
    raise AssertionError(f"no pop of {geometry}")


def test_bt_h_layout_before_abandonment():
    reference = corner_search(upper_half_cost, abandon=NEVER)
    parent = find(reference.pops, (8, 0, 8, 8))
    expect("grants of the top-right quadrant",
           [(grant.code, grant.blocks, grant.records) for grant in parent.grants],
           [(QT, 192, 84), (BT_H, 192, 43)])
    lower = find(reference.pops, (8, 4, 8, 4))
    expect("lower half pushed with", (lower.blocks - lower.carry_blocks,
                                      lower.records - lower.carry_records), (96, 21))
    expect("lower half has children", sum(lower.pushed.values()) > 0, True)


def test_abandon_bt_h_when_the_upper_half_reaches_the_cost():
    reference = corner_search(upper_half_cost, abandon=NEVER)
    lower = find(reference.pops, (8, 4, 8, 4))
    result = corner_search(upper_half_cost)
    parent = find(result.pops, (8, 0, 8, 8))

    expect("abandoned", result.abandoned, {(parent.index, BT_H): lower.index - 1})
    expect("pops before the abandonment",
           [(pop.candidate, pop.blocks, pop.records) for pop in result.pops[:lower.index]],
           [(pop.candidate, pop.blocks, pop.records) for pop in reference.pops[:lower.index]])
    expect("removed", [(entry.candidate.geometry, entry.blocks, entry.records)
                       for entry in result.removals[0].entries], [((8, 4, 8, 4), 96, 21)])

    following = result.pops[lower.index]
    expect("next pop", following.candidate.geometry, (0, 8, 8, 8))
    expect("carry into the next pop", (following.carry_blocks, following.carry_records),
           (lower.carry_blocks + 96, lower.carry_records + 21))
    expect("lower half never popped",
           [pop.index for pop in result.pops
            if (pop.parent, pop.split, pop.child) == (parent.index, BT_H, 1)], [])
    expect("parent best", result.best[parent.index], (640, NONE))


def test_abandonment_during_the_lower_half_expansion():
    reference = corner_search(upper_half_cost, abandon=NEVER)
    lower_index = find(reference.pops, (8, 4, 8, 4)).index
    result = corner_search(upper_half_cost, delay=1)

    lower = result.pops[lower_index]
    expect("lower half popped and priced", (lower.candidate.geometry, lower.priced),
           ((8, 4, 8, 4), True))
    expect("lower half pushes nothing", (lower.suppressed, lower.pushed), (True, {}))
    expect("removal applied at the lower half", result.removals[0].applied_at, lower_index)
    expect("next pop", result.pops[lower_index + 1].candidate.geometry, (0, 8, 8, 8))


def test_abandonment_removes_the_lower_half_descendants():
    reference = corner_search(upper_half_cost, abandon=NEVER)
    lower_index = find(reference.pops, (8, 4, 8, 4)).index
    result = corner_search(upper_half_cost, delay=2)

    lower = result.pops[lower_index]
    first = result.pops[lower_index + 1]
    expect("lower half expanded", lower.pushed, {BT_H: 2})
    expect("its first child popped", (first.candidate.geometry, first.parent),
           ((8, 4, 8, 2), lower_index))
    expect("first child pushes nothing", first.suppressed, True)
    expect("removed", [entry.candidate.geometry for entry in result.removals[0].entries],
           [(8, 6, 8, 2)])
    expect("next pop", result.pops[lower_index + 2].candidate.geometry, (0, 8, 8, 8))
    parent = find(result.pops, (8, 0, 8, 8))
    expect("parent best", result.best[parent.index], (640, NONE))


def test_nested_abandonment():
    def price(c):
        inside = 8 <= c.x and c.x + c.w <= 12 and c.y + c.h <= 4
        return 640 if inside else 10 * c.area

    result = corner_search(price)
    expect("first pops", geometries(result.pops[:6]),
           [(0, 0, 16, 16), (0, 0, 8, 8), (8, 0, 8, 8), (8, 0, 4, 4), (8, 0, 2, 2), (8, 0, 1, 1)])

    # One completion at pop 5 abandons three splits, innermost first
    expect("abandoned at pop 5",
           {key: after for key, after in result.abandoned.items() if after == 5},
           {(4, QT): 5, (3, QT): 5, (2, QT): 5})
    expect("removals", [[entry.candidate.geometry for entry in removal.entries]
                        for removal in result.removals[:3]],
           [[(9, 1, 1, 1), (8, 1, 1, 1), (9, 0, 1, 1)],
            [(10, 2, 2, 2), (8, 2, 2, 2), (10, 0, 2, 2)],
            [(12, 4, 4, 4), (8, 4, 4, 4), (12, 0, 4, 4)]])

    sixth = result.pops[6]
    removed = [entry for removal in result.removals[:3] for entry in removal.entries]
    expect("next pop is the upper half of BT_H", sixth.candidate.geometry, (8, 0, 8, 4))
    expect("removed allowances carried",
           (sixth.carry_blocks, sixth.carry_records),
           (result.pops[5].blocks - 1 + sum(entry.blocks for entry in removed),
            result.pops[5].records - 1 + sum(entry.records for entry in removed)))


def test_forced_parent_never_abandons():
    result = quadrant_search(lambda c: MAX_COST, AT_ONCE, valid=(16, 12))
    expect("root forced", result.pops[0].forced, True)
    expect("root split kept", (0, QT) in result.abandoned, False)
    expect("every present quadrant popped",
           [pop.candidate.geometry for pop in result.pops if pop.parent == 0], QUADRANTS)


def test_abandoned_split_never_wins_and_removes_only_its_own():
    rng = random.Random(11)
    stats = ctu_statistics(checker_image())
    registers = RESET.with_values(gain_threshold=0)
    checked = 0

    for trial in range(12):
        table = {}

        def price(c):
            if c.geometry not in table:
                table[c.geometry] = rng.randrange(64 * c.area + 1)
            return table[c.geometry]

        valid = (rng.randrange(1, 17), rng.randrange(1, 17))
        for delay in (0, 1, 3):
            result = search(stats, valid[0], valid[1], registers, price, AT_ONCE, delay)
            expect("best without the abandoned splits",
                   best_tree(result.pops, result.costs), result.best)
            for removal in result.removals:
                for entry in removal.entries:
                    expect("removed candidate under its split",
                           through(result.pops, entry.parent, entry.split,
                                   removal.parent, removal.split), True)
                for pop in result.pops[removal.applied_at + 1:]:
                    expect(f"pop {pop.index} after the removal",
                           through(result.pops, pop.parent, pop.split,
                                   removal.parent, removal.split), False)
                checked += 1
    expect("removals checked", checked > 20, True)


def through(pops, parent, split, ancestor, code):
    while parent is not None:
        if (parent, split) == (ancestor, code):
            return True
        parent, split = pops[parent].parent, pops[parent].split
    return False
