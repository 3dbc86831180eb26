"""SATD and cost"""

MAX_COST = (1 << 24) - 1
RESIDUAL_MIN = -1024
RESIDUAL_MAX = 1023
RATE_MAX = 0xFFFF


def hadamard_matrix(size: int = 8) -> list[list[int]]:
    matrix = [[1]]
    while len(matrix) < size:
        matrix = ([row + row for row in matrix]
                  + [row + [-entry for entry in row] for row in matrix])
    return matrix


HADAMARD = hadamard_matrix()


def block_satd(block) -> int:
    """Return the SATD of an 8x8 block of residuals, rows first."""
    if len(block) != 8 or any(len(row) != 8 for row in block):
        raise ValueError("a residual block is 8x8")
    for row in block:
        for value in row:
            if not RESIDUAL_MIN <= value <= RESIDUAL_MAX:
                raise ValueError(f"residual {value} is not 11-bit two's complement")

    # Transform rows, then columns
    rows = [[sum(HADAMARD[k][c] * block[r][c] for c in range(8)) for k in range(8)]
            for r in range(8)]
    coefficients = [[sum(HADAMARD[k][r] * rows[r][c] for r in range(8)) for c in range(8)]
                    for k in range(8)]

    total = sum(abs(value) for row in coefficients for value in row)
    return (total + 2) >> 2


def cu_satd(residuals) -> int:
    """Return the SATD of a CU from its residual rows (H rows of W samples)."""
    height = len(residuals)
    width = len(residuals[0]) if height else 0
    if height % 8 or width % 8 or height == 0 or width == 0:
        raise ValueError(f"a CU of {width}x{height} residuals is not whole blocks")

    total = 0
    for by in range(height // 8):
        for bx in range(width // 8):
            block = [residuals[8 * by + r][8 * bx:8 * bx + 8] for r in range(8)]
            total += block_satd(block)
    return total


def cost(satd: int, lambda_: int, rate: int) -> int:
    if not 0 <= rate <= RATE_MAX:
        raise ValueError(f"rate {rate} is not 16-bit")
    return min(satd + ((lambda_ * rate + 128) >> 8), MAX_COST)
