"""Budgets"""

from dataclasses import dataclass

from .candidates import Candidate


def log2(value: int) -> int:
    if value < 1 or value & (value - 1):
        raise ValueError(f"{value} is not a power of two")
    return value.bit_length() - 1


def child_need(c: Candidate) -> tuple[int, int]:
    """Return the blocks and records that search a child down to 8x8."""
    area = c.area
    shorter = log2(min(c.w, c.h))
    blocks = area * (1 + shorter)
    records = (area >> (2 * shorter)) * (4 ** (shorter + 1) - 1) // 3
    return blocks, records


def split_minimum(kids: list[Candidate]) -> tuple[int, int]:
    return sum(kid.area for kid in kids), len(kids)


def split_need(kids: list[Candidate]) -> tuple[int, int]:
    needs = [child_need(kid) for kid in kids]
    return sum(blocks for blocks, _ in needs), sum(records for _, records in needs)


@dataclass(frozen=True)
class Grant:
    code: int
    blocks: int
    records: int


def fund(blocks: int, records: int,
         ranked: list[tuple[int, list[Candidate]]]) -> tuple[list[Grant], int, int]:
    """Fund the ranked splits from S blocks and R records.

    Returns the grants in rank order and what is left for the carry.
    """
    grants = []
    for code, kids in ranked:
        minimum_blocks, minimum_records = split_minimum(kids)
        if minimum_blocks > blocks or minimum_records > records:
            continue
        need_blocks, need_records = split_need(kids)
        grant = Grant(code, min(need_blocks, blocks), min(need_records, records))
        blocks -= grant.blocks
        records -= grant.records
        grants.append(grant)
    return grants, blocks, records


def share_by_area(total: int, base: list[int], shifts: tuple[int, ...]) -> list[int]:
    """Give each child its base and the rest by area, rounding to the first."""
    rest = total - sum(base)
    shares = [own + (rest >> shift) for own, shift in zip(base, shifts)]
    shares[0] += rest - sum(rest >> shift for shift in shifts)
    return shares


def share_grant(grant: Grant, kids: list[Candidate],
                shifts: tuple[int, ...]) -> list[tuple[int, int]]:
    blocks = share_by_area(grant.blocks, [kid.area for kid in kids], shifts)
    records = share_by_area(grant.records, [1] * len(kids), shifts)
    return list(zip(blocks, records))


def share_forced(blocks: int, records: int, count: int) -> list[tuple[int, int]]:
    """Share a forced candidate's whole S and R equally among its present children."""
    shift = log2(count)
    shares = [[blocks >> shift, records >> shift] for _ in range(count)]
    shares[0][0] += blocks - count * (blocks >> shift)
    shares[0][1] += records - count * (records >> shift)
    return [tuple(share) for share in shares]
