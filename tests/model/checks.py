"""Comparison helper and test images"""


def expect(what: str, got, expected) -> None:
    if got != expected:
        raise AssertionError(f"{what}: got {got!r}, expected {expected!r}")


def image_of(function) -> list[list[int]]:
    """Build a 128x128 CTU from a function of (x, y) in samples."""
    return [[function(x, y) for x in range(128)] for y in range(128)]


def flat_image(value: int) -> list[list[int]]:
    return image_of(lambda x, y: value)


def checker_image(low: int = 512, high: int = 612) -> list[list[int]]:
    """Every 8x8 block alike, with equal gradients in both directions."""
    return image_of(lambda x, y: high if (x + y) % 2 else low)


def quadrant_image(levels: tuple[int, int, int, int]) -> list[list[int]]:
    """Four flat 64x64 quadrants (top left, top right, bottom left, bottom right)."""
    return image_of(lambda x, y: levels[2 * (y >= 64) + (x >= 64)])


def corner_checker_image() -> list[list[int]]:
    """Checkerboard in the top-right 64x64 quadrant, the rest flat at its mean."""
    return image_of(lambda x, y: (612 if (x + y) % 2 else 512) if x >= 64 and y < 64 else 562)


def banded_image(seed: int) -> list[list[int]]:
    """Horizontal and vertical bands of several widths over low noise."""
    import random
    rng = random.Random(seed)
    noise = [[rng.randrange(24) for _ in range(128)] for _ in range(128)]

    def sample(x, y):
        if x < 64:
            level = 800 if y % 32 < 8 else 200
        elif y < 64:
            level = 700 if x % 16 < 8 else 300
        else:
            level = 100 + 6 * ((x + 2 * y) % 64)
        return level + noise[y][x]
    return image_of(sample)
