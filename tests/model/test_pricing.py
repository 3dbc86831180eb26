import random

import pytest

from kpse.pricing import HADAMARD, MAX_COST, block_satd, cost, cu_satd

from checks import expect


def constant_block(value: int):
    return [[value] * 8 for _ in range(8)]


def test_hadamard_entries_and_orthogonality():
    expect("entries", {entry for row in HADAMARD for entry in row}, {1, -1})
    products = [[sum(a * b for a, b in zip(HADAMARD[i], HADAMARD[j])) for j in range(8)]
                for i in range(8)]
    expect("H times its transpose", products, [[8 if i == j else 0 for j in range(8)] for i in range(8)])


def test_all_equal_residuals():
    # Only the DC coefficient is nonzero: 64 * v, so SATD = (64 |v| + 2) >> 2
    expect("all 5", block_satd(constant_block(5)), 80)
    expect("all -1024", block_satd(constant_block(-1024)), 16384)
    expect("all 1023", block_satd(constant_block(1023)), 16368)
    expect("all 0", block_satd(constant_block(0)), 0)


def test_single_nonzero_residual():
    # Every coefficient is +v or -v
    for row, column, value in ((0, 0, 1), (2, 5, 3), (7, 7, -9)):
        block = constant_block(0)
        block[row][column] = value
        expect(f"single {value} at ({row}, {column})", block_satd(block),
               (64 * abs(value) + 2) >> 2)


def test_horizontal_ramp():
    # Rows of 0..7 transform to 28, -4, -8, 0, -16, 0, 0, 0, and columns keep only their DC
    block = [list(range(8)) for _ in range(8)]
    expect("ramp", block_satd(block), (8 * (28 + 4 + 8 + 16) + 2) >> 2)


def test_rounding_adds_two_before_the_shift():
    block = [[(r * c) % 3 for c in range(8)] for r in range(8)]
    expect("coefficient sum", direct_sum(block), 346)
    expect("SATD rounds up from 86.5", block_satd(block), 87)


def direct_sum(block) -> int:
    return sum(abs(sum(HADAMARD[u][r] * HADAMARD[v][c] * block[r][c]
                       for r in range(8) for c in range(8)))
               for u in range(8) for v in range(8))


def test_random_blocks_against_the_direct_transform():
    rng = random.Random(4)
    for trial in range(20):
        block = [[rng.randrange(-1024, 1024) for _ in range(8)] for _ in range(8)]
        expect(f"random block {trial}", block_satd(block), (direct_sum(block) + 2) >> 2)


def test_cu_satd_adds_blocks_in_raster_order():
    residuals = [[1] * 8 + [2] * 8 for _ in range(8)] + [[-3] * 16 for _ in range(8)]
    expect("16x16 CU", cu_satd(residuals), 16 + 32 + 48 + 48)


def test_residual_range():
    with pytest.raises(ValueError):
        block_satd(constant_block(1024))
    with pytest.raises(ValueError):
        block_satd(constant_block(-1025))


def test_cost_rounding():
    expect("lambda 8.0, rate 10", cost(100, 0x0800, 10), 100 + 80)
    expect("lambda 1/256, rate 128 rounds up", cost(0, 1, 128), 1)
    expect("lambda 1/256, rate 127 rounds down", cost(0, 1, 127), 0)
    expect("largest rate term", cost(0, 0xFFFF, 0xFFFF), (0xFFFF * 0xFFFF + 128) >> 8)


def test_cost_saturation():
    expect("exactly at the limit", cost(MAX_COST - 16, 0x0800, 2), MAX_COST)
    expect("one over", cost(MAX_COST - 15, 0x0800, 2), MAX_COST)
    expect("far over", cost(1000, 0xFFFF, 0xFFFF), MAX_COST)
    expect("largest SATD of a CTU", cost(256 * 16384, 0, 0), 256 * 16384)
