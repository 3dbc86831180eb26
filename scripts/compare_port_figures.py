"""Compare the block's port figures through its model with the flat layout's"""

import argparse
import fnmatch
import sys
from pathlib import Path

GROUPS = ["src", "req", "res", "tree", "reg", "scan", "rst_n"]
LIMIT = 5.0


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.replace("{", "").replace("}", "").split()
        name, group, direction, clock, late, early = words
        figures[name] = (group, direction, None if late == "-" else float(late), None if early == "-" else float(early))
    return figures


def read_known(path):
    """Each row: port pattern, corner, figure (setup, hold, late or early), bound in ps, cause."""
    known = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split("\t")
        if len(words) != 5 or not words[4].strip():
            raise SystemExit(f"ports: {path} line {number} needs five tab-separated fields with a cause")
        pattern, corner, figure, bound, cause = words
        known.append((pattern, corner, figure, float(bound), cause.strip()))
    return known


def accepted(known, name, corner, figure, difference):
    for pattern, known_corner, known_figure, bound, cause in known:
        if fnmatch.fnmatchcase(name, pattern) and known_corner in (corner, "*") and known_figure == figure:
            return abs(difference) <= bound, f"bound {bound:g} ps, {cause}"
    return False, ""


def worst(figures, group, direction, index):
    """Setup and hold needs and late arrivals are worst at their largest, early arrivals at their smallest."""
    values = [f[index] for f in figures.values() if f[0] == group and f[1] == direction and f[index] is not None]
    if not values:
        return None
    if direction == "output" and index == 3:
        return min(values)
    return max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of ports_*_CORNER.txt")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--known", help="table of explained differences")
    parser.add_argument("--parent", default="ports_parent_{corner}.txt", help="figures through the model")
    args = parser.parse_args()
    folder = Path(args.folder)
    known = read_known(args.known) if args.known else []

    misses = []
    explained = {}
    print("ports: corner group figure parent flat flat-at-parent-boundary (ps)")
    for corner in args.corners:
        parent = read_figures(folder / args.parent.format(corner=corner))
        flat = read_figures(folder / f"ports_flat_{corner}.txt")
        boundary = read_figures(folder / f"ports_flat_boundary_{corner}.txt")

        # compare each port, and print the worst of each group
        for name, (group, direction, late, early) in boundary.items():
            if name not in parent:
                misses.append(f"{corner} {name} has no pin on the model")
                continue
            labels = ("setup", "hold") if direction == "input" else ("late", "early")
            for label, index in zip(labels, (2, 3)):
                model, layout = parent[name][index], boundary[name][index]
                if layout is None and model is None:
                    continue
                if layout is None:
                    misses.append(f"{corner} {name} {label}: the model gives {model:.1f}, the layout no figure")
                    continue
                if model is None:
                    misses.append(f"{corner} {name} {label}: the model gives no figure, the layout {layout:.1f}")
                    continue
                difference = model - layout
                if abs(difference) <= LIMIT:
                    continue
                text = f"{corner} {name} {label}: model {model:.1f}, layout {layout:.1f}, difference {difference:+.1f}"
                within, note = accepted(known, name, corner, label, difference)
                if within:
                    key = (corner, note)
                    count, largest = explained.get(key, (0, 0.0))
                    explained[key] = (count + 1, max(largest, abs(difference)))
                else:
                    misses.append(text + (f", past its {note}" if note else ""))
        for group in GROUPS:
            for direction, labels in (("input", ("setup", "hold")), ("output", ("late out", "early out"))):
                for label, index in zip(labels, (2, 3)):
                    values = [worst(figures, group, direction, index) for figures in (parent, flat, boundary)]
                    if all(value is None for value in values):
                        continue
                    text = " ".join("-" if value is None else f"{value:.1f}" for value in values)
                    print(f"ports: {corner} {group} {label} {text}")

    for (corner, note), (count, largest) in sorted(explained.items()):
        print(f"ports: accepted {corner} {count} figures up to {largest:.1f} ps, {note}")
    for miss in misses:
        print(f"ports: FAIL {miss}")
    if misses:
        print(f"ports: {len(misses)} figures differ by more than {LIMIT:g} ps or are missing")
        return 1
    print("ports: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
