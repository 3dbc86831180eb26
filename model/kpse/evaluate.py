"""Evaluation of the node sets"""

from dataclasses import dataclass, field

from .candidates import (BT_H, BT_V, CHILD_SHIFTS, QT, SPLITS, TT_H, TT_V,
                         Candidate, legal_splits)
from .registers import Registers
from .stats import CTU_BLOCKS, BlockStats


@dataclass
class NodeSet:
    sum: int = 0
    sq: int = 0
    gh: int = 0
    gv: int = 0
    blocks: int = 0

    def add(self, stats: BlockStats) -> None:
        self.sum += stats.sum
        self.sq += stats.sq
        self.gh += stats.gh
        self.gv += stats.gv
        self.blocks += 1

    @property
    def log2_samples(self) -> int:
        samples = 64 * self.blocks
        if samples & (samples - 1):
            raise ValueError(f"a node set of {self.blocks} blocks is not a power of two")
        return samples.bit_length() - 1

    @property
    def mean(self) -> int:
        return self.sum >> self.log2_samples

    @property
    def var(self) -> int:
        mean = self.mean
        return (self.sq >> self.log2_samples) - mean * mean


@dataclass
class NodeSets:
    own: NodeSet
    children: dict[int, list[NodeSet]]


def part(offset: int, size: int) -> int:
    """Return the ternary child (0, 1, 2) that holds a block at this offset."""
    if 4 * offset < size:
        return 0
    if 4 * offset < 3 * size:
        return 1
    return 2


def node_sets(stats: list[BlockStats], c: Candidate) -> NodeSets:
    """Fill the 15 node sets in one raster pass over the candidate's blocks.

    The sets of every split type are filled, legal or not, as one pass over
    the statistics does. Only those of legal splits are used.
    """
    own = NodeSet()
    sets = {code: [NodeSet() for _ in CHILD_SHIFTS[code]] for code in SPLITS}

    for ry in range(c.h):
        for rx in range(c.w):
            word = stats[CTU_BLOCKS * (c.y + ry) + c.x + rx]
            lower = 2 * ry >= c.h
            right = 2 * rx >= c.w

            own.add(word)
            sets[QT][2 * lower + right].add(word)
            sets[BT_H][lower].add(word)
            sets[BT_V][right].add(word)
            sets[TT_H][part(ry, c.h)].add(word)
            sets[TT_V][part(rx, c.w)].add(word)

    return NodeSets(own, sets)


@dataclass
class Checks:
    flat: bool
    direction: bool
    gain: bool

    @property
    def survives(self) -> bool:
        return self.flat and self.direction and self.gain


@dataclass
class Evaluation:
    variance: int
    gh: int
    gv: int
    legal: list[int]
    gains: dict[int, int] = field(default_factory=dict)
    checks: dict[int, Checks] = field(default_factory=dict)
    ranked: list[int] = field(default_factory=list)

    @property
    def skip_mask(self) -> int:
        """Bit code-1 is set for every split that does not survive."""
        mask = 0
        for code in SPLITS:
            if code not in self.ranked:
                mask |= 1 << (code - 1)
        return mask


def gain(variance: int, child_sets: list[NodeSet], shifts: tuple[int, ...]) -> int:
    return variance - sum(child.var >> shift for child, shift in zip(child_sets, shifts))


def evaluate(stats: list[BlockStats], c: Candidate, registers: Registers) -> Evaluation:
    sets = node_sets(stats, c)
    v = sets.own.var
    ghp = sets.own.gh
    gvp = sets.own.gv
    t = registers.dir_threshold & 0x1F
    result = Evaluation(variance=v, gh=ghp, gv=gvp, legal=legal_splits(c))

    # Check every legal split
    for code in result.legal:
        g = gain(v, sets.children[code], CHILD_SHIFTS[code])
        if code in (BT_H, TT_H):
            direction = not (16 * gvp < t * ghp)
        elif code in (BT_V, TT_V):
            direction = not (16 * ghp < t * gvp)
        else:
            direction = True
        result.gains[code] = g
        result.checks[code] = Checks(
            flat=v >= registers.flat_threshold,
            direction=direction,
            gain=g >= registers.gain_threshold,
        )

    # Rank the survivors, highest gain first and ties to the lower code
    survivors = [code for code in result.legal if result.checks[code].survives]
    result.ranked = sorted(survivors, key=lambda code: (-result.gains[code], code))
    return result
