#!/usr/bin/env python3
"""Kolkwitzia-PSE spare cell check"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spare_map  # noqa: E402
from check_scan import Netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
COMBINATIONAL = ["inv", "buf", "nand2", "nor2", "and2", "or2", "aoi21", "oai22", "xor2", "ao22", "fa", "ao32", "hb"]
SAMPLE_UM = 1.0
CLOCK_GATE_MASTER = re.compile(r"^ICG")


def report(failed, name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failed.append(name)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def placeable_points(design, settings, sizes):
    """Row sites outside macros with their halo and the placement blockages, at most SAMPLE_UM apart."""
    halo = round(float(settings["macro_halo"]) * design.units)
    row_height = round(float(settings["row_height"]) * design.units)
    blocked = list(design.placement_blockages)
    for component in design.components.values():
        size = sizes.get(component.master)
        if size and size["class"].startswith("BLOCK"):
            width = round(size["width"] * design.units)
            height = round(size["height"] * design.units)
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocked.append((component.x - halo, component.y - halo, component.x + width + halo, component.y + height + halo))
    step = SAMPLE_UM * design.units
    xs = []
    ys = []
    for _, _, x, y, _, count, site in design.rows:
        right = x + count * site
        middle = y + row_height / 2
        pieces = [(x, right)]
        for box in blocked:
            if box[1] < y + row_height and y < box[3]:
                cut = []
                for left, end in pieces:
                    if box[2] <= left or box[0] >= end:
                        cut.append((left, end))
                        continue
                    if box[0] > left:
                        cut.append((left, box[0]))
                    if box[2] < end:
                        cut.append((box[2], end))
                pieces = cut
        for left, end in pieces:
            count = max(1, int(np.ceil((end - left) / step)))
            for position in np.linspace(left, end, count + 1):
                xs.append(position)
                ys.append(middle)
    return np.array(xs), np.array(ys)


def worst_distance(xs, ys, spares):
    """Largest Manhattan distance from a point to the nearest spare's centre, and that point."""
    centres = np.array([(spare.x + spare.width / 2, spare.y + spare.height / 2) for spare in spares])
    nearest = np.full(xs.shape, np.inf)
    for start in range(0, len(centres), 64):
        block = centres[start:start + 64]
        distance = np.abs(xs[:, None] - block[None, :, 0]) + np.abs(ys[:, None] - block[None, :, 1])
        nearest = np.minimum(nearest, distance.min(axis=1))
    index = int(np.argmax(nearest))
    return nearest[index], xs[index], ys[index]


def read_map(path):
    with open(path) as handle:
        first = handle.readline()
        if not first.startswith("#"):
            raise ValueError("the first line names no generator")
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or list(rows[0]) != spare_map.HEADER:
        raise ValueError(f"the header is not {' '.join(spare_map.HEADER)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--map", help="spare map to compare with the DEF")
    parser.add_argument("--stage-def", help="DEF of the spare stage, whose spares must stand unchanged")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"))
    parser.add_argument("--logic-um", type=float, default=20.0, help="reach of each combinational function")
    parser.add_argument("--flop-um", type=float, default=40.0, help="reach of the spare flip-flops and clock gates")
    args = parser.parse_args()

    print(f"checking {args.def_file}")
    failed = []
    try:
        design, settings, spares, ties = spare_map.load(args.def_file, args.settings)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report(failed, "spare_inputs", False, f"cannot read {args.def_file}: {error}")
        print("spare check failed: spare_inputs")
        return 1
    sizes = spare_map.defread.read_lef_macros(spare_map.cell_lefs(settings) + [
        Path(settings["platform_dir"]) / "lef" / f"{settings[name]}.lef"
        for name in ("stats_master", "queue_master", "record_master")])

    # spares and ties
    by_function = defaultdict(list)
    for spare in spares:
        by_function[spare.function].append(spare)
    unknown = sorted(set(by_function) - set(COMBINATIONAL) - {"dff", "icg"})
    report(failed, "spare_cells", spares and not unknown,
           f"{len(spares)} spares in {len({spare.cluster for spare in spares})} clusters and {len(ties)} ties" if spares and not unknown else
           "no spare cell found" if not spares else f"functions outside the contract: {' '.join(unknown)}")

    # free: inputs on spare ties, outputs open
    used = [spare for spare in spares if not spare.free]
    report(failed, "spare_free", not used,
           f"all {len(spares)} spares free" if not used else
           f"{len(used)} spares in use or miswired, such as {used[0].name} ({used[0].fault})")

    # fixed in place
    loose = [spare.name for spare in spares if spare.status != "FIXED"]
    report(failed, "spare_fixed", not loose,
           "every spare FIXED" if not loose else f"{len(loose)} not FIXED, such as {loose[0]}")

    # spare flip-flops on the clock tree of clk, and on no chain
    netlist = Netlist(design)
    flops = by_function.get("dff", [])
    off_clock = []
    for spare in flops:
        net = netlist.net_of.get((spare.name, "CLK"))
        root = netlist.clock_root(net) if net else "open"
        if root != "clk":
            off_clock.append(f"{spare.name} ({root})")
    # each spare flip-flop on a net that clocks registers, not on one that
    # feeds only clock gates, which is a level early
    early = []
    for spare in flops:
        net = netlist.net_of.get((spare.name, "CLK"))
        registers = [component for component, pin in netlist.design.nets.get(net, [])
                     if pin == "CLK" and component != "PIN" and not component.startswith("spare_")
                     and not CLOCK_GATE_MASTER.match(netlist.master(component))]
        if not registers:
            early.append(f"{spare.name} ({net})")
    report(failed, "spare_flop_leaf", flops and not early,
           f"all {len(flops)} spare flip-flops on nets that clock registers" if flops and not early else
           "no spare flip-flop" if not flops else f"{len(early)} on nets that clock no register, such as {early[0]}")
    report(failed, "spare_flop_clock", flops and not off_clock,
           f"all {len(flops)} spare flip-flops clocked from clk, none on a chain" if flops and not off_clock else
           "no spare flip-flop" if not flops else f"{len(off_clock)} not on clk, such as {off_clock[0]}")

    # unchanged since the spare stage
    if args.stage_def:
        try:
            _, _, placed, placed_ties = spare_map.load(args.stage_def, args.settings)
        except (OSError, ValueError, KeyError, IndexError) as error:
            placed, placed_ties = None, None
            report(failed, "spare_unchanged", False, f"cannot read {args.stage_def}: {error}")
        if placed is not None:
            now = {spare.name: (spare.master, spare.x, spare.y, spare.orient) for spare in spares}
            before = {spare.name: (spare.master, spare.x, spare.y, spare.orient) for spare in placed}
            gone = sorted(set(before) - set(now)) + sorted(placed_ties - ties)
            changed = sorted(name for name in before if name in now and now[name] != before[name])
            added = sorted(set(now) - set(before))
            report(failed, "spare_unchanged", not gone and not changed and not added,
                   f"the {len(before)} spares and {len(placed_ties)} ties of {args.stage_def} stand as placed, same masters" if not (gone or changed or added) else
                   f"{len(gone)} removed, {len(changed)} resized or moved, {len(added)} added, such as {(gone + changed + added)[0]}")

    # the map against the DEF
    if args.map:
        try:
            rows = read_map(args.map)
            listed = {row["instance"]: row for row in rows}
            differ = [spare.name for spare in spares if spare.name not in listed
                      or listed[spare.name]["master"] != spare.master
                      or abs(float(listed[spare.name]["x_um"]) - design.um(spare.x)) > 0.001
                      or abs(float(listed[spare.name]["y_um"]) - design.um(spare.y)) > 0.001
                      or listed[spare.name]["free"] != ("1" if spare.free else "0")]
            extra = sorted(set(listed) - {spare.name for spare in spares})
            report(failed, "spare_map", not differ and not extra,
                   f"{args.map} lists the {len(rows)} spares as the DEF holds them" if not (differ or extra) else
                   f"{len(differ)} spares differ from {args.map} and it lists {len(extra)} more, such as {(differ + extra)[0]}")
        except (OSError, ValueError, KeyError) as error:
            report(failed, "spare_map", False, f"cannot read {args.map}: {error}")

    # reach from every placeable point
    xs, ys = placeable_points(design, settings, sizes)
    print(f"{len(xs)} placeable points, sampled at most {SAMPLE_UM} um apart along every row")
    if len(xs) == 0:
        report(failed, "spare_reach", False, "no placeable point found")
    for function in COMBINATIONAL + ["dff", "icg"]:
        limit = args.flop_um if function in ("dff", "icg") else args.logic_um
        free = [spare for spare in by_function.get(function, []) if spare.free]
        if not free or len(xs) == 0:
            report(failed, f"spare_reach {function}", False, f"no free {function} spare")
            continue
        distance, x, y = worst_distance(xs, ys, free)
        distance = design.um(distance)
        report(failed, f"spare_reach {function}", distance <= limit,
               f"worst point ({design.um(x):.2f}, {design.um(y):.2f}) lies {distance:.2f} um from the nearest of "
               f"{len(free)} free spares (limit {limit:.0f})")

    if failed:
        print(f"spare check failed: {' '.join(sorted(set(failed)))}")
        return 1
    print("spare check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
