"""Best tree"""

from dataclasses import dataclass

from .candidates import NONE, Candidate
from .pricing import MAX_COST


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
