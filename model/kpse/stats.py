"""CTU statistics"""

from dataclasses import dataclass

CTU_SAMPLES = 128
CTU_BLOCKS = 16
SAMPLE_MAX = 1023
BEATS_PER_CTU = 2048


@dataclass(frozen=True)
class BlockStats:
    sum: int
    sq: int
    gh: int
    gv: int

    def word(self) -> int:
        return self.sum | self.sq << 16 | self.gh << 42 | self.gv << 58

    @classmethod
    def from_word(cls, word: int) -> "BlockStats":
        return cls(
            sum=word & 0xFFFF,
            sq=(word >> 16) & 0x3FFFFFF,
            gh=(word >> 42) & 0xFFFF,
            gv=(word >> 58) & 0xFFFF,
        )


def block_stats(image, bx: int, by: int) -> BlockStats:
    p = [image[8 * by + r][8 * bx:8 * bx + 8] for r in range(8)]

    total = sum(p[r][c] for r in range(8) for c in range(8))
    squares = sum(p[r][c] * p[r][c] for r in range(8) for c in range(8))
    gh = sum(abs(p[r][c + 1] - p[r][c]) for r in range(8) for c in range(7))
    gv = sum(abs(p[r + 1][c] - p[r][c]) for r in range(7) for c in range(8))
    return BlockStats(total, squares, gh, gv)


def check_image(image) -> None:
    if len(image) != CTU_SAMPLES:
        raise ValueError(f"a CTU has {CTU_SAMPLES} rows, got {len(image)}")
    for r, row in enumerate(image):
        if len(row) != CTU_SAMPLES:
            raise ValueError(f"row {r} has {len(row)} samples")
        for c, sample in enumerate(row):
            if not 0 <= sample <= SAMPLE_MAX:
                raise ValueError(f"sample ({r}, {c}) = {sample} is not 10-bit")


def ctu_statistics(image) -> list[BlockStats]:
    """Return the statistics of a CTU, indexed by address 16 * by + bx."""
    check_image(image)
    return [block_stats(image, address % CTU_BLOCKS, address // CTU_BLOCKS)
            for address in range(CTU_BLOCKS * CTU_BLOCKS)]


def statistics_words(image) -> list[int]:
    return [stats.word() for stats in ctu_statistics(image)]


# Source stream

def image_beats(image) -> list[int]:
    check_image(image)
    beats = []
    for b in range(BEATS_PER_CTU):
        row = image[b // 16]
        first = 8 * (b % 16)
        beat = 0
        for i in range(8):
            beat |= row[first + i] << (10 * i)
        beats.append(beat)
    return beats


def image_from_beats(beats) -> list[list[int]]:
    if len(beats) != BEATS_PER_CTU:
        raise ValueError(f"a CTU has {BEATS_PER_CTU} beats, got {len(beats)}")
    image = [[0] * CTU_SAMPLES for _ in range(CTU_SAMPLES)]
    for b, beat in enumerate(beats):
        for i in range(8):
            image[b // 16][8 * (b % 16) + i] = (beat >> (10 * i)) & SAMPLE_MAX
    return image


def valid_size(tuser: int) -> tuple[int, int]:
    """Return the valid width and height in blocks from src_tuser."""
    return (tuser & 0xF) + 1, ((tuser >> 4) & 0xF) + 1


def tuser_of(valid_w: int, valid_h: int) -> int:
    if not (1 <= valid_w <= CTU_BLOCKS and 1 <= valid_h <= CTU_BLOCKS):
        raise ValueError(f"valid size {valid_w}x{valid_h} blocks is out of range")
    return (valid_h - 1) << 4 | (valid_w - 1)
