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
