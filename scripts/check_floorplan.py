#!/usr/bin/env python3
"""Kolkwitzia-PSE floorplan check"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import defread  # noqa: E402
from check_scan import SCAN_FLOP, SPARE, Netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LOW_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LOW_CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


class Report:
    def __init__(self, expected):
        self.expected = set(expected)
        self.failed = []

    def item(self, name, passed, detail):
        if passed:
            print(f"PASS {name}: {detail}")
        elif name in self.expected:
            print(f"FAIL {name}: {detail} (expected)")
        else:
            print(f"FAIL {name}: {detail}")
            self.failed.append(name)


def layer_number(layer):
    match = re.match(r"^[MV](\d+)$", layer)
    return int(match.group(1)) if match else None


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] and box[1] <= other[1] and box[2] >= other[2] and box[3] >= other[3]


def component_box(design, component, macros):
    master = macros.get(component.master)
    if master is None:
        return None
    width = round(master["width"] * design.units)
    height = round(master["height"] * design.units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def core_box(design):
    boxes = [(row[2], row[3], row[2] + row[5] * row[6], row[3] + round(0.27 * design.units)) for row in design.rows]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def keepout(design, core, settings):
    row = round(float(settings["row_height"]) * design.units)
    short = min(core[2] - core[0], core[3] - core[1])
    side = int(short * float(settings["keepout_fraction"]) // row) * row
    return (core[2] - side, core[3] - side, core[2], core[3])


def check_utilization(report, design, macros, settings, placed):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.units ** 2
    used = 0.0
    missing = set()
    spares = [component for name, component in placed.components.items()
              if SPARE.match(name) and name not in design.components]
    for component in list(design.components.values()) + spares:
        master = macros.get(component.master)
        if master is None:
            missing.add(component.master)
            continue
        used += master["width"] * master["height"]
    target = float(settings["core_utilization"])
    share = 100.0 * used / core_area
    if missing:
        report.item("utilization", False, f"no size for {len(missing)} masters, such as {sorted(missing)[0]}")
        return
    report.item("utilization", abs(share - target) <= 1.0,
                f"{share:.2f}% of {core_area:.1f} um2 (cells, taps, macros and {len(spares)} spare cells; "
                f"target {target:.0f} +/- 1)")


def check_aspect(report, design, settings):
    core = core_box(design)
    width = (core[2] - core[0]) / design.units
    height = (core[3] - core[1]) / design.units
    target = float(settings["core_aspect"])
    if target >= 1:
        report.item("aspect_ratio", abs(width / height - target) <= 0.05,
                    f"{width:.3f} x {height:.3f} um, {width / height:.3f} (target {target} +/- 0.05)")
    else:
        # a tall outline: the ratio is held as height over width, with the
        # same tolerance
        report.item("aspect_ratio", abs(height / width - 1 / target) <= 0.05,
                    f"{width:.3f} x {height:.3f} um, height over width {height / width:.3f} "
                    f"(target {1 / target:.3f} +/- 0.05)")


def check_keepout(report, design, macros, settings):
    core = core_box(design)
    box = keepout(design, core, settings)
    side = (box[2] - box[0]) / design.units
    short = min(core[2] - core[0], core[3] - core[1]) / design.units
    report.item("keepout_size", abs(side - short * float(settings["keepout_fraction"])) <= float(settings["row_height"]),
                f"{side:.3f} um square at the north-east corner ({float(settings['keepout_fraction']):.2f} of {short:.3f} um)")

    placement = any(covers(blockage, box) for blockage in design.placement_blockages)
    report.item("keepout_placement_blockage", placement,
                "hard placement blockage present" if placement else "no placement blockage covers it")

    missing = [layer for layer in LOW_LAYERS
               if not any(blockage[0] == layer and covers(blockage[1:], box) for blockage in design.routing_blockages)]
    report.item("keepout_routing_blockages", not missing,
                "M1 to M7 blocked" if not missing else f"no routing blockage on {' '.join(missing)}")

    inside = []
    for component in design.components.values():
        outline = component_box(design, component, macros)
        if component.status != "UNPLACED" and outline and overlaps(outline, box):
            inside.append(component.name)
    report.item("keepout_cells", not inside,
                "no cell" if not inside else f"{len(inside)} cells, such as {inside[0]}")

    shapes = [shape for shape in design.special_shapes + design.wires
              if shape[1] in LOW_LAYERS + LOW_CUTS and overlaps(shape[2:], box)]
    for pin in design.pins.values():
        shapes += [(pin.name,) + shape for shape in pin.shapes if shape[0] in LOW_LAYERS and overlaps(shape[1:], box)]
    report.item("keepout_shapes", not shapes,
                "no M1 to M7 shape" if not shapes else
                f"{len(shapes)} shapes on M1 to M7, such as {shapes[0][0]} on {shapes[0][1]}")


def pin_edge(design, pin):
    if not pin.shapes:
        return None
    x1 = min(shape[1] for shape in pin.shapes)
    y1 = min(shape[2] for shape in pin.shapes)
    x2 = max(shape[3] for shape in pin.shapes)
    y2 = max(shape[4] for shape in pin.shapes)
    die = design.die
    if x1 <= die[0]:
        return "west", (y1 + y2) / 2
    if x2 >= die[2]:
        return "east", (y1 + y2) / 2
    if y1 <= die[1]:
        return "south", (x1 + x2) / 2
    if y2 >= die[3]:
        return "north", (x1 + x2) / 2
    return None


def check_pins(report, design, settings):
    groups = defread.read_pin_order(ROOT / settings["pin_file"])
    core = core_box(design)
    box = keepout(design, core, settings)
    listed = set()
    wrong_side = []
    out_of_order = []
    past_keepout = []
    for edge, _, _, ports in groups:
        previous = None
        for port in ports:
            listed.add(port)
            pin = design.pins.get(port)
            found = pin_edge(design, pin) if pin else None
            if found is None or found[0] != edge:
                wrong_side.append(f"{port} ({found[0] if found else 'not placed'}, listed {edge})")
                continue
            if previous is not None and found[1] <= previous:
                out_of_order.append(port)
            previous = found[1]
            if (edge == "east" and found[1] >= box[1]) or (edge == "north" and found[1] >= box[0]):
                past_keepout.append(port)
    signal = [name for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")]
    unlisted = sorted(set(signal) - listed)
    report.item("pins_listed", not unlisted and len(listed) == len(signal),
                f"{len(signal)} signal pins, all in {settings['pin_file']}" if not unlisted else
                f"{len(unlisted)} pins not in {settings['pin_file']}, such as {unlisted[0]}")
    report.item("pin_sides", not wrong_side and not past_keepout,
                "every pin on its edge, none beside the keep-out" if not (wrong_side or past_keepout) else
                f"{len(wrong_side)} on another edge, {len(past_keepout)} beside the keep-out, such as "
                f"{(wrong_side + past_keepout)[0]}")
    report.item("pin_order", not out_of_order,
                "every group in file order along its edge" if not out_of_order else
                f"{len(out_of_order)} out of order, such as {out_of_order[0]}")


def check_macros(report, design, macros, settings):
    core = core_box(design)
    plan = [(settings["stats_master"], settings["stats_orientations"]),
            (settings["queue_master"], [settings["queue_orientation"]]),
            (settings["record_master"], settings["record_orientations"])]
    for master, orientations in plan:
        found = sorted((component for component in design.components.values() if component.master == master),
                       key=lambda component: component.name)
        got = [component.orient for component in found]
        want = [DEF_ORIENT[orientation] for orientation in orientations]
        report.item(f"macro_orientation {master}", got == want and all(c.status == "FIXED" for c in found),
                    ", ".join(f"{c.name} {c.orient} {c.status}" for c in found) + f" (want {' '.join(want)} FIXED)")

    stats = sorted((component for component in design.components.values()
                    if component.master == settings["stats_master"]), key=lambda component: component.name)
    if len(stats) == 2:
        boxes = [component_box(design, component, macros) for component in stats]
        flush = all(box[3] == core[3] for box in boxes)
        channel = (boxes[1][0] - boxes[0][2]) / design.units
        facing = stats[0].orient == "FN" and stats[1].orient == "N" and channel > 0
        report.item("macro_statistics_banks", flush and facing and abs(channel - float(settings["stats_channel_um"])) < 1.0,
                    f"flush with the north edge: {flush}, pins facing across a {channel:.3f} um channel: {facing}")
    else:
        report.item("macro_statistics_banks", False, f"{len(stats)} statistics banks")

    off_grid = []
    for component in design.components.values():
        master = macros.get(component.master)
        if master and master["class"].startswith("BLOCK"):
            if component.y % 48 != 0 or component.x % 54 != 0:
                off_grid.append(component.name)
    report.item("macro_grid", not off_grid,
                "every macro on the site grid and with its M4 pins on track" if not off_grid else
                f"off grid: {' '.join(off_grid)}")


def check_scan(report, design, settings):
    want = int(settings["scan_chains"])
    netlist = Netlist(design)
    traced = [netlist.trace(chain) for chain in range(want)]
    whole = [(chain, len(flops)) for chain, (flops, _, ending) in enumerate(traced) if ending == "ends at its scan output"]
    broken = [f"chain {chain} {ending}" for chain, (_, _, ending) in enumerate(traced) if ending != "ends at its scan output"]
    scan_flops = sum(1 for name, component in design.components.items()
                     if SCAN_FLOP.match(component.master) and not SPARE.match(name))
    on_chains = len({flop for flops, _, _ in traced for flop in flops})
    if not whole:
        report.item("scan_chains", False, f"not stitched (0 of {want} chains; {broken[0]})")
        return
    lengths = " ".join(f"{chain}:{count}" for chain, count in whole)
    passed = not broken and scan_flops > 0 and on_chains == scan_flops
    detail = f"{len(whole)} of {want} chains, {on_chains} of {scan_flops} scan flops ({lengths})"
    if broken:
        detail += f"; {broken[0]}"
    report.item("scan_chains", passed, detail)


def check_layers(report, design, settings):
    top = layer_number(settings["signal_layer_top"])
    supply_top = layer_number(settings["supply_layer_top"])
    report.item("routing_layer_setting", top is not None and top <= 7,
                f"signals from {settings['signal_layer_bottom']} to {settings['signal_layer_top']}")
    high_pins = [pin.name for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")
                 and any((layer_number(shape[0]) or 0) > 7 for shape in pin.shapes)]
    high_wires = [wire for wire in design.wires if (layer_number(wire[1]) or 0) > 7]
    report.item("routing_layers_signals", not high_pins and not high_wires,
                "signal pins and wires on M1 to M7" if not (high_pins or high_wires) else
                f"{len(high_pins)} pins and {len(high_wires)} wires above M7")
    supply_pins = [pin for pin in design.pins.values() if pin.use in ("POWER", "GROUND")]
    on_top = supply_pins and all(shape[0] == f"M{supply_top}" for pin in supply_pins for shape in pin.shapes)
    report.item("supply_pins", bool(on_top),
                f"{', '.join(pin.name for pin in supply_pins)} on {settings['supply_layer_top']}" if on_top else
                f"supply pins not all on {settings['supply_layer_top']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan with its taps, for the utilization (default: def_file)")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "settings.tcl"))
    parser.add_argument("--expect-fail", action="append", default=[], metavar="ITEM",
                        help="item whose failure is known and does not fail the check")
    args = parser.parse_args()

    settings = defread.read_settings(args.settings, os.environ)
    lef_dir = Path(settings["platform_dir"]) / "lef"
    lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [lef_dir / f"{settings[name]}.lef" for name in ("stats_master", "queue_master", "record_master")]
    macros = defread.read_lef_macros(lefs)

    print(f"checking {args.def_file}")
    design = defread.read(args.def_file)
    floorplan = defread.read(args.floorplan) if args.floorplan else design
    report = Report(args.expect_fail)
    check_utilization(report, floorplan, macros, settings, design)
    check_aspect(report, design, settings)
    check_keepout(report, design, macros, settings)
    check_pins(report, design, settings)
    check_macros(report, design, macros, settings)
    check_scan(report, design, settings)
    check_layers(report, design, settings)

    if report.failed:
        print(f"floorplan check failed: {' '.join(report.failed)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
