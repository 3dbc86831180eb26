#!/usr/bin/env python3
"""Kolkwitzia-PSE slice placement check"""

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import defread  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


def read_slots(path):
    slots = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, x, y, orient = line.rstrip("\n").split("\t")
            slots.append((name, int(x), int(y), orient))
    return slots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF after detailed placement")
    parser.add_argument("slots", help="slots written by the slice placement")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"))
    args = parser.parse_args()

    settings = defread.read_settings(args.settings, os.environ)
    print(f"checking {args.def_file} against {args.slots}")
    design = defread.read(args.def_file)
    slots = read_slots(args.slots)
    if not slots:
        print("FAIL slices: no slots listed")
        return 1

    row = round(float(settings["row_height"]) * design.units)
    site = round(float(settings["site_width"]) * design.units)
    row_limit = int(settings["slice_row_tolerance"]) * row
    site_limit = int(settings["slice_site_tolerance"]) * site
    missing = []
    moved = []
    worst_x = 0
    worst_y = 0
    for name, x, y, _ in slots:
        component = design.components.get(name)
        if component is None or component.status == "UNPLACED":
            missing.append(name)
            continue
        dx = abs(component.x - x)
        dy = abs(component.y - y)
        worst_x = max(worst_x, dx)
        worst_y = max(worst_y, dy)
        if dx > site_limit or dy > row_limit:
            moved.append((name, dx, dy))

    print(f"{len(slots)} slice registers, largest shift {worst_x / site:.0f} sites across "
          f"and {worst_y / row:.0f} rows up or down")
    for name, dx, dy in moved[:10]:
        print(f"  {name}: {dx / site:.0f} sites, {dy / row:.0f} rows from its slot")
    passed = not missing and not moved
    detail = (f"every register within {settings['slice_row_tolerance']} row and "
              f"{settings['slice_site_tolerance']} sites of its slot")
    if missing:
        detail = f"{len(missing)} registers missing, such as {missing[0]}"
    elif moved:
        detail = f"{len(moved)} registers off their slots"
    print(f"{'PASS' if passed else 'FAIL'} slices: {detail}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
