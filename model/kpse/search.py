"""Depth-first search of a CTU"""

from dataclasses import dataclass, field
from typing import Callable

from .budget import Grant, fund, share_forced, share_grant
from .candidates import (CHILD_SHIFTS, NONE, Candidate, children, ctu_root,
                         forced_split, is_forced, legal_splits, present_children)
from .evaluate import Evaluation, evaluate
from .pricing import MAX_COST
from .registers import RECORDS_PER_CTU, Registers
from .stats import BlockStats
from .tree import choose, saturated_sum

NEVER = "never"
AT_ONCE = "at once"
MAX_POPS = 256


class ModelError(Exception):
    """A state that the search rules say cannot arise."""


@dataclass
class Entry:
    """A queued candidate with the allowances it was pushed with."""

    candidate: Candidate
    blocks: int
    records: int
    parent: int | None
    split: int
    child: int


@dataclass
class Pop:
    """Record of one popped candidate.

    blocks and records are its allowances at the pop, carry included and
    before its own charge. parent, split and child name the split group
    through which it was pushed (None, NONE and 0 for the CTU).
    """

    index: int
    candidate: Candidate
    forced: bool
    parent: int | None
    split: int
    child: int
    blocks: int
    records: int
    carry_blocks: int
    carry_records: int
    cost: int | None = None
    evaluation: Evaluation | None = None
    grants: list[Grant] = field(default_factory=list)
    pushed: dict[int, int] = field(default_factory=dict)
    suppressed: bool = False
    children: dict[int, list[int]] = field(default_factory=dict)
    best_cost: int | None = None
    best_split: int | None = None

    @property
    def priced(self) -> bool:
        return not self.forced

    @property
    def depth(self) -> int:
        return self.candidate.depth


@dataclass
class Removal:
    """Queued candidates removed by an abandoned split."""

    parent: int
    split: int
    detected_after: int
    applied_at: int
    entries: list[Entry]


@dataclass
class SearchResult:
    pops: list[Pop]
    abandoned: dict[tuple[int, int], int]
    removals: list[Removal]
    discarded: list[Entry]
    carry_blocks: int
    carry_records: int

    @property
    def requests(self) -> list[Candidate]:
        return [pop.candidate for pop in self.pops if pop.priced]

    @property
    def costs(self) -> dict[int, int]:
        return {pop.index: pop.cost for pop in self.pops if pop.priced}

    @property
    def best(self) -> dict[int, tuple[int, int]]:
        return {pop.index: (pop.best_cost, pop.best_split) for pop in self.pops}


class Search:
    """State of the scheduler and decision for one CTU.

    abandon is NEVER or AT_ONCE. With AT_ONCE and a delay of 0 a split is
    abandoned before the next pop. A delay of d pops lets the next d - 1
    candidates pop and expand as usual, and applies the abandonment during
    the expansion of the d-th, which models the latency that the search
    rules allow.
    """

    def __init__(self, stats: list[BlockStats], valid_w: int, valid_h: int,
                 registers: Registers, price: Callable[[Candidate], int],
                 abandon: str = AT_ONCE, delay: int = 0, max_pops: int = MAX_POPS):
        if abandon not in (NEVER, AT_ONCE):
            raise ValueError(f"abandon is {NEVER!r} or {AT_ONCE!r}, not {abandon!r}")
        if delay < 0:
            raise ValueError("delay is a count of pops")
        self.stats = stats
        self.valid_w = valid_w
        self.valid_h = valid_h
        self.registers = registers
        self.price = price
        self.abandon = abandon
        self.delay = delay
        self.max_pops = max_pops

        self.queue: list[Entry] = []
        self.pops: list[Pop] = []
        self.path: list[int] = []
        self.carry_blocks = 0
        self.carry_records = 0
        self.abandoned: dict[tuple[int, int], int] = {}
        self.pending: list[tuple[int, int, int, int]] = []
        self.removals: list[Removal] = []
        self.ended = False

    def run(self) -> SearchResult:
        root = ctu_root()
        self.queue.append(Entry(root, self.registers.eval_budget, RECORDS_PER_CTU,
                                None, NONE, 0))

        while self.queue and len(self.pops) < self.max_pops:
            self.pop_next()
            self.settle()

        # Discard what the pop limit left, then close every open subtree
        discarded = self.queue
        self.queue = []
        self.ended = True
        self.settle()

        return SearchResult(self.pops, self.abandoned, self.removals, discarded,
                            self.carry_blocks, self.carry_records)

    # Pop

    def pop_next(self) -> None:
        entry = self.queue.pop()
        c = entry.candidate
        expected_parent = self.path[-1] if self.path else None
        if entry.parent != expected_parent:
            raise ModelError(f"{c} pops under {entry.parent}, not {expected_parent}")

        # Take the carry
        pop = Pop(index=len(self.pops), candidate=c,
                  forced=is_forced(c, self.valid_w, self.valid_h),
                  parent=entry.parent, split=entry.split, child=entry.child,
                  blocks=entry.blocks + self.carry_blocks,
                  records=entry.records + self.carry_records,
                  carry_blocks=self.carry_blocks, carry_records=self.carry_records)
        self.carry_blocks = 0
        self.carry_records = 0
        self.pops.append(pop)
        self.path.append(pop.index)
        if pop.parent is not None:
            self.pops[pop.parent].children.setdefault(pop.split, []).append(pop.index)

        # Price and charge
        blocks = pop.blocks
        records = pop.records - 1
        if pop.priced:
            pop.cost = self.price(c)
            if not 0 <= pop.cost <= MAX_COST:
                raise ValueError(f"cost {pop.cost} of {c} is not 24-bit")
            blocks -= c.area
        if blocks < 0 or records < 0:
            raise ModelError(f"pop {pop.index} ({c}) cannot pay its charge")

        suppressed = self.apply_due(pop)

        # Expand
        if pop.forced:
            if suppressed:
                raise ModelError(f"forced pop {pop.index} descends from a funded split")
            blocks, records = self.expand_forced(pop, blocks, records)
        elif legal_splits(c):
            blocks, records = self.expand(pop, blocks, records, suppressed)
        self.carry_blocks += blocks
        self.carry_records += records

    def expand_forced(self, pop: Pop, blocks: int, records: int) -> tuple[int, int]:
        c = pop.candidate
        code = forced_split(c, self.valid_w, self.valid_h)
        present = present_children(c, self.valid_w, self.valid_h)
        shares = share_forced(blocks, records, len(present))
        pop.grants = [Grant(code, blocks, records)]
        pop.pushed[code] = len(present)

        entries = [Entry(kid, kid_blocks, kid_records, pop.index, code, index)
                   for (index, kid), (kid_blocks, kid_records) in zip(present, shares)]
        self.queue.extend(reversed(entries))
        return 0, 0

    def expand(self, pop: Pop, blocks: int, records: int,
               suppressed: bool) -> tuple[int, int]:
        c = pop.candidate
        pop.evaluation = evaluate(self.stats, c, self.registers)
        ranked = [(code, children(c, code)) for code in pop.evaluation.ranked]
        grants, blocks, records = fund(blocks, records, ranked)

        # A suppressed expansion pushes nothing, so its grants go to the carry
        if suppressed:
            pop.suppressed = True
            return (blocks + sum(grant.blocks for grant in grants),
                    records + sum(grant.records for grant in grants))

        # Push in code order, so that the first child of the first split pops next
        pop.grants = grants
        entries = []
        for grant in sorted(grants, key=lambda grant: grant.code):
            kids = children(c, grant.code)
            shares = share_grant(grant, kids, CHILD_SHIFTS[grant.code])
            pop.pushed[grant.code] = len(kids)
            for index, (kid, (kid_blocks, kid_records)) in enumerate(zip(kids, shares)):
                entries.append(Entry(kid, kid_blocks, kid_records, pop.index,
                                     grant.code, index))
        self.queue.extend(reversed(entries))
        return blocks, records

    # Completion and abandonment

    def descends_through(self, parent: int | None, split: int,
                         ancestor: int, code: int) -> bool:
        while parent is not None:
            if parent == ancestor and split == code:
                return True
            node = self.pops[parent]
            parent, split = node.parent, node.split
        return False

    def has_queued_descendant(self, index: int) -> bool:
        for entry in self.queue:
            parent = entry.parent
            while parent is not None:
                if parent == index:
                    return True
                parent = self.pops[parent].parent
        return False

    def settle(self) -> None:
        """Complete every open subtree that has nothing left in the queue, deepest first."""
        while self.path and not self.has_queued_descendant(self.path[-1]):
            self.complete(self.pops[self.path.pop()])

    def complete(self, node: Pop) -> None:
        split_sums = []
        for code, expected in node.pushed.items():
            group = node.children.get(code, [])
            if (node.index, code) in self.abandoned or len(group) != expected:
                continue
            split_sums.append((code, saturated_sum(self.pops[kid].best_cost for kid in group)))
        node.best_cost, node.best_split = choose(node.cost, split_sums)

        if node.parent is None:
            return
        parent = self.pops[node.parent]
        if parent.forced or self.abandon == NEVER:
            return
        if (parent.index, node.split) in self.abandoned:
            return

        siblings = [self.pops[kid] for kid in parent.children[node.split]
                    if self.pops[kid].child <= node.child]
        if any(sibling.best_cost is None for sibling in siblings):
            raise ModelError(f"pop {node.index} completes before an earlier sibling")
        running = saturated_sum(sibling.best_cost for sibling in siblings)
        last = node.child == parent.pushed[node.split] - 1
        if running < parent.cost or last:
            return

        # Abandon the split
        detected = len(self.pops) - 1
        self.abandoned[(parent.index, node.split)] = detected
        if self.ended:
            return
        if self.delay == 0:
            self.remove(parent.index, node.split, detected, detected)
        else:
            self.pending.append((detected + self.delay, parent.index, node.split, detected))

    def apply_due(self, pop: Pop) -> bool:
        """Apply the abandonments due at this pop; return True if its children must not be pushed."""
        suppressed = False
        due = [item for item in self.pending if item[0] == pop.index]
        self.pending = [item for item in self.pending if item[0] != pop.index]
        for _, parent, split, detected in due:
            if self.descends_through(pop.parent, pop.split, parent, split):
                suppressed = True
            self.remove(parent, split, detected, pop.index)
        return suppressed

    def remove(self, parent: int, split: int, detected: int, applied: int) -> None:
        """Remove every queued candidate that descends from the parent through the split.

        Their allowances go to the carry.
        """
        kept, removed = [], []
        for entry in self.queue:
            through = self.descends_through(entry.parent, entry.split, parent, split)
            (removed if through else kept).append(entry)
        self.queue = kept
        self.carry_blocks += sum(entry.blocks for entry in removed)
        self.carry_records += sum(entry.records for entry in removed)
        self.removals.append(Removal(parent, split, detected, applied, removed))


def search(stats: list[BlockStats], valid_w: int, valid_h: int, registers: Registers,
           price: Callable[[Candidate], int], abandon: str = AT_ONCE,
           delay: int = 0, max_pops: int = MAX_POPS) -> SearchResult:
    """Search a CTU with a cost oracle and return the pop sequence and decisions."""
    return Search(stats, valid_w, valid_h, registers, price, abandon, delay,
                  max_pops).run()
