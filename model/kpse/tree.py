"""Best tree and stream words"""

from dataclasses import dataclass

from .budget import log2
from .candidates import NONE, Candidate, ctu_root
from .pricing import MAX_COST

END_OF_REQUESTS = 0xFFFFFFFF
END_OF_TREE = 0xFFFFFFFFFFFFFFFF


def saturated_sum(costs) -> int:
    return min(sum(costs), MAX_COST)


def choose(own_cost: int | None, split_sums: list[tuple[int, int]]) -> tuple[int, int]:
    """Return the least (cost, split) of a node, ties going to the lower code.

    own_cost is None for a forced candidate. split_sums holds (code, sum)
    for each split whose children were all popped and which was not abandoned.
    """
    options = [(total, code) for code, total in split_sums]
    if own_cost is not None:
        options.append((own_cost, NONE))
    if not options:
        return MAX_COST, NONE
    return min(options)


def best_tree(pops, costs: dict[int, int],
              abandoned=frozenset()) -> dict[int, tuple[int, int]]:
    """Return the best (cost, split) of every pop over a set of popped and priced CUs.

    pops are the records of a search. A forced pop is always in the set, and
    any other pop only when costs holds its cost. A split counts only when
    every child that its parent pushed is in the set and (parent, code) is
    not in abandoned.
    """
    members = {pop.index: pop for pop in pops if pop.forced or pop.index in costs}
    groups: dict[tuple[int, int], list[int]] = {}
    for pop in members.values():
        if pop.parent is not None:
            groups.setdefault((pop.parent, pop.split), []).append(pop.index)

    # Children are always popped after their parent
    best: dict[int, tuple[int, int]] = {}
    for index in sorted(members, reverse=True):
        pop = members[index]
        split_sums = []
        for code, expected in pop.pushed.items():
            group = groups.get((index, code), [])
            if (index, code) in abandoned or len(group) != expected:
                continue
            split_sums.append((code, saturated_sum(best[kid][0] for kid in group)))
        own = None if pop.forced else costs[index]
        best[index] = choose(own, split_sums)
    return best


@dataclass(frozen=True)
class TreeNode:
    candidate: Candidate
    split: int
    cost: int


def chosen_tree(pops, best: dict[int, tuple[int, int]]) -> list[TreeNode]:
    """Return the nodes of the chosen tree in pre-order."""
    groups: dict[tuple[int, int], list] = {}
    for pop in pops:
        if pop.parent is not None and pop.index in best:
            groups.setdefault((pop.parent, pop.split), []).append(pop)

    nodes = []

    def visit(pop) -> None:
        cost, split = best[pop.index]
        nodes.append(TreeNode(pop.candidate, split, cost))
        if split != NONE:
            for kid in sorted(groups[(pop.index, split)], key=lambda kid: kid.child):
                visit(kid)

    visit(pops[0])
    return nodes


# Stream words

def request_word(c: Candidate, ctu: int = 0) -> int:
    return (c.x | c.y << 4 | log2(c.w) << 8 | log2(c.h) << 11
            | (ctu & 0xFFFF) << 14)


def tree_word(c: Candidate, split: int, cost: int, ctu: int = 0,
              error: bool = False) -> int:
    if not 0 <= c.depth <= 7:
        raise ValueError(f"depth {c.depth} does not fit the DEPTH field")
    if not 0 <= cost <= MAX_COST:
        raise ValueError(f"cost {cost} does not fit the COST field")
    return (c.x | c.y << 4 | log2(c.w) << 8 | log2(c.h) << 11
            | c.depth << 14 | split << 17 | cost << 20
            | (ctu & 0xFFFF) << 44 | int(error) << 60)


def error_word(ctu: int = 0) -> int:
    return tree_word(ctu_root(), NONE, MAX_COST, ctu, error=True)


def tree_words(nodes: list[TreeNode], ctu: int = 0) -> list[int]:
    return [tree_word(node.candidate, node.split, node.cost, ctu) for node in nodes]


def decode_tree_word(word: int) -> dict[str, int]:
    return {
        "x": word & 0xF,
        "y": (word >> 4) & 0xF,
        "log_w": (word >> 8) & 0x7,
        "log_h": (word >> 11) & 0x7,
        "depth": (word >> 14) & 0x7,
        "split": (word >> 17) & 0x7,
        "cost": (word >> 20) & MAX_COST,
        "ctu": (word >> 44) & 0xFFFF,
        "error": (word >> 60) & 0x1,
        "reserved": (word >> 61) & 0x7,
    }


def decode_request_word(word: int) -> dict[str, int]:
    return {
        "x": word & 0xF,
        "y": (word >> 4) & 0xF,
        "log_w": (word >> 8) & 0x7,
        "log_h": (word >> 11) & 0x7,
        "ctu": (word >> 14) & 0xFFFF,
        "reserved": (word >> 30) & 0x3,
    }
