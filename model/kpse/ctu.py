"""CTU from source to tree"""

from dataclasses import dataclass
from typing import Callable

from .candidates import Candidate
from .pricing import cost, cu_satd
from .registers import Registers
from .search import AT_ONCE, SearchResult, search
from .stats import BlockStats, ctu_statistics, valid_size
from .tree import (TreeNode, best_tree, chosen_tree, request_word, tree_words)


class ZeroResidualEngine:
    """Prediction engine with all-zero residuals and rate min(65535, (w * h)^2)."""

    def residuals(self, c: Candidate) -> list[list[int]]:
        return [[0] * (8 * c.w) for _ in range(8 * c.h)]

    def rate(self, c: Candidate) -> int:
        return min(0xFFFF, c.area * c.area)


def engine_price(engine, registers: Registers) -> Callable[[Candidate], int]:
    """Return the cost oracle of a prediction engine under a snapshot."""
    def price(c: Candidate) -> int:
        return cost(cu_satd(engine.residuals(c)), registers.lambda_, engine.rate(c))
    return price


@dataclass
class CtuResult:
    stats: list[BlockStats]
    valid_w: int
    valid_h: int
    search: SearchResult
    tree: list[TreeNode]
    requests: list[int]
    beats: list[int]


def run_ctu(image, tuser: int, registers: Registers, price: Callable[[Candidate], int],
            ctu: int = 0, abandon: str = AT_ONCE, delay: int = 0) -> CtuResult:
    """Analyse, search and decide one CTU that arrived without error."""
    stats = ctu_statistics(image)
    valid_w, valid_h = valid_size(tuser)
    result = search(stats, valid_w, valid_h, registers, price, abandon, delay)

    # Decide over every popped and priced CU
    best = best_tree(result.pops, result.costs, frozenset(result.abandoned))
    if best != result.best:
        raise AssertionError("search and best tree disagree on the best costs")
    tree = chosen_tree(result.pops, best)

    return CtuResult(stats, valid_w, valid_h, result, tree,
                     [request_word(c, ctu) for c in result.requests],
                     tree_words(tree, ctu))
