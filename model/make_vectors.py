#!/usr/bin/env python3
"""Cross-check vectors for the testbench"""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from kpse import (END_OF_REQUESTS, END_OF_TREE, RESET, ZeroResidualEngine, engine_price,
                  image_beats, run_ctu, tuser_of)

SEED = 20261220
CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def textured_image(rng: random.Random) -> list[list[int]]:
    """Rectangles of flat or noisy texture over a ramp, with sharp edges between them."""
    image = [[(4 * x + 2 * y) % 1024 for x in range(128)] for y in range(128)]

    # Paint rectangles aligned to 8 samples, large ones first
    for size in (64, 48, 32, 32, 24, 16, 16, 16, 8, 8, 8, 8):
        width = size if rng.random() < 0.5 else size // 2
        height = size if rng.random() < 0.5 else size // 2
        left = 8 * rng.randrange((128 - width) // 8 + 1)
        top = 8 * rng.randrange((128 - height) // 8 + 1)
        level = rng.randrange(64, 960)
        amplitude = rng.choice((0, 0, 8, 40, 120))
        for y in range(top, top + height):
            for x in range(left, left + width):
                noise = rng.randrange(-amplitude, amplitude + 1) if amplitude else 0
                image[y][x] = min(1023, max(0, level + noise))

    # Cut a diagonal edge through the bottom-right quadrant
    for y in range(64, 128):
        for x in range(64, 128):
            if x - 64 > (y - 64) * 3 // 2:
                image[y][x] = min(1023, image[y][x] + 300)
    return image


def padded(image: list[list[int]], valid_w: int, valid_h: int,
           rng: random.Random) -> list[list[int]]:
    """Replace the samples outside the valid area with noise, which must never be read."""
    return [[image[y][x] if x < 8 * valid_w and y < 8 * valid_h else rng.randrange(1024)
             for x in range(128)] for y in range(128)]


def cases() -> list[tuple[str, list[list[int]], int]]:
    rng = random.Random(SEED)
    textured = textured_image(rng)
    partial = padded(textured_image(rng), 10, 12, rng)
    flat = [[512] * 128 for _ in range(128)]
    return [
        ("ctu_textured", textured, tuser_of(16, 16)),
        ("ctu_partial", partial, tuser_of(10, 12)),
        ("ctu_flat", flat, tuser_of(16, 16)),
    ]


def write_lines(path: pathlib.Path, lines: list[str]) -> None:
    path.write_text("".join(line + "\n" for line in lines))


def budget_summary(result) -> str:
    pops = result.search.pops
    skipped = sum(len(pop.evaluation.ranked) - len(pop.grants)
                  for pop in pops if pop.evaluation and not pop.suppressed)
    priced = sum(c.area for c in result.search.requests)
    return (f"{len(pops)} pops, {len(result.requests)} requests, {priced} of "
            f"{RESET.eval_budget} blocks priced, {skipped} surviving splits unfunded, "
            f"{len(result.beats)} tree beats")


def main() -> int:
    parser = argparse.ArgumentParser(description="Write the testbench cross-check vectors.")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR,
                        help="output folder (default tests/cases)")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    price = engine_price(ZeroResidualEngine(), RESET)
    for name, image, tuser in cases():
        print(f"{name}: searching", flush=True)
        result = run_ctu(image, tuser, RESET, price)
        if result.search.abandoned:
            print(f"{name}: a split was abandoned, so the request order is not fixed")
            return 1

        # Write the four files of the case
        write_lines(args.out / f"{name}.image.hex", [f"{beat:020x}" for beat in image_beats(image)])
        write_lines(args.out / f"{name}.cfg.hex", [f"{tuser:02x}"])
        write_lines(args.out / f"{name}.req.hex",
                    [f"{word:08x}" for word in result.requests] + [f"{END_OF_REQUESTS:08X}"])
        write_lines(args.out / f"{name}.tree.hex",
                    [f"{word:016x}" for word in result.beats] + [f"{END_OF_TREE:016X}"])
        print(f"{name}: {budget_summary(result)}", flush=True)

    print(f"vectors written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
