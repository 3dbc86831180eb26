"""Open the keep-out in the block's LEF abstract"""

import argparse
import re
import sys
from pathlib import Path

IMPLANTS = ("LVTN", "LVTP", "RVTN", "RVTP", "SLVTN", "SLVTP")
OPEN_LAYERS = {f"M{index}" for index in range(1, 8)} | set(IMPLANTS)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def cut(rect, hole):
    """The parts of rect outside hole, as up to four rectangles."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    parts = []
    if hy1 > y1:
        parts.append((x1, y1, x2, hy1))
    if hy2 < y2:
        parts.append((x1, hy2, x2, y2))
    low, high = max(y1, hy1), min(y2, hy2)
    if hx1 > x1:
        parts.append((x1, low, hx1, high))
    if hx2 < x2:
        parts.append((hx2, low, x2, high))
    return parts


# The abstract obstructs every layer over the whole die, which would leave
# the parent no room for the monitor in the keep-out. Obstructions on M1 to
# M7 and on the implants are cut around the layout's own routing blockage
# there (the box that the layout session wrote); M8 and M9 stay, since the
# supply straps cross the keep-out.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract, rewritten in place")
    parser.add_argument("box_file", help="the keep-out as 'keepout X1 Y1 X2 Y2' in um")
    args = parser.parse_args()

    words = Path(args.box_file).read_text().split()
    if len(words) != 5 or words[0] != "keepout":
        print(f"abstract: FAIL no keep-out box in {args.box_file}")
        return 1
    hole = tuple(float(word) for word in words[1:])
    print("abstract: opening the keep-out {:.3f} {:.3f} to {:.3f} {:.3f}".format(*hole))

    lines = Path(args.lef).read_text().splitlines()
    output = []
    in_obstructions = False
    layer = None
    opened = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obstructions = True
        elif in_obstructions and stripped == "END":
            in_obstructions = False
        elif in_obstructions and stripped.startswith("LAYER"):
            layer = stripped.split()[1]
        match = RECT.match(line)
        if in_obstructions and match and layer in OPEN_LAYERS:
            indent = match.group(1)
            rect = tuple(float(value) for value in match.groups()[1:])
            parts = cut(rect, hole)
            if parts != [rect]:
                opened += 1
            output += [f"{indent}RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in parts]
            continue
        output.append(line)

    if opened == 0:
        print("abstract: FAIL no obstruction covered the keep-out")
        return 1

    # Obstruct the implants that the layout leaves unused as well, so that
    # the abstracts of both speed grades are the same.
    size = next((SIZE.match(line) for line in output if SIZE.match(line)), None)
    seen = {line.split()[1] for line in output if line.strip().startswith("LAYER")}
    missing = [layer for layer in IMPLANTS if layer not in seen]
    if missing and size is None:
        print("abstract: FAIL no SIZE in the abstract")
        return 1
    if missing:
        end = max(index for index, line in enumerate(output) if line.strip() == "OBS")
        while output[end].strip() != "END":
            end += 1
        die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
        added = []
        for layer in missing:
            added.append(f"    LAYER {layer} ;")
            added += [f"      RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in cut(die, hole)]
        output[end:end] = added
        print(f"abstract: {' '.join(missing)} obstructed around the keep-out as well")
    Path(args.lef).write_text("\n".join(output) + "\n")
    print(f"abstract: {opened} obstructions cut around the keep-out in {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
