"""Base-layer comparison of two GDS files"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The layers below M1, by their names in the kit's layer properties,
# KLayout/asap7.lyp in the platform folder. Every data type that the file
# gives these layers is compared: drawing, pin, label, net and blockage.
BASE_LAYERS = ["well", "fin", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect",
               "LIG", "LISD", "V0", "SDT", "SLVT", "LVT", "SRAMVT", "P_SUB"]


def layer_map(path):
    """(name, layer, datatype) of each entry of a .lyp file."""
    entries = []
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        found = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)", name)
        numbers = re.match(r"(\d+)/(\d+)", source)
        if found and numbers:
            entries.append((found.group(3), int(numbers.group(1)), int(numbers.group(2))))
    return entries


def base_entries(path):
    entries = layer_map(path)
    names = {name for name, _, _ in entries}
    missing = [name for name in BASE_LAYERS if name not in names]
    if missing:
        raise SystemExit(f"base layers: FAIL {path} has no entry for {', '.join(missing)}")
    return sorted({(name, layer, datatype) for name, layer, datatype in entries if name in BASE_LAYERS},
                  key=lambda entry: (entry[1], entry[2]))


def load(path, cell_name):
    if not os.path.isfile(path):
        raise SystemExit(f"base layers: FAIL no file {path}")
    layout = kdb.Layout()
    layout.read(path)
    if cell_name:
        cell = layout.cell(cell_name)
        if cell is None:
            raise SystemExit(f"base layers: FAIL {path} has no cell {cell_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise SystemExit(f"base layers: FAIL {path} has {len(tops)} top cells; name one with --cell")
        cell = tops[0]
    return layout, cell


def flat_region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    region = kdb.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the layout before the change")
    parser.add_argument("changed", help="GDS of the layout after the change")
    parser.add_argument("--cell", help="cell to compare (default: the single top cell)")
    parser.add_argument("--map", help="KLayout layer properties (default: the platform's asap7.lyp)")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    options = parser.parse_args()

    map_path = options.map
    if not map_path:
        platform = defread.read_settings(options.settings, os.environ)["platform_dir"]
        map_path = os.path.join(platform, "KLayout", "asap7.lyp")
    if not os.path.isfile(map_path):
        raise SystemExit(f"base layers: FAIL no layer map {map_path}")
    entries = base_entries(map_path)
    print(f"base layers: {len(entries)} layers of {map_path}")

    start = time.time()
    base, base_cell = load(options.base, options.cell)
    changed, changed_cell = load(options.changed, options.cell or base_cell.name)
    if abs(base.dbu - changed.dbu) > 1e-12:
        raise SystemExit(f"base layers: FAIL database units differ ({base.dbu}, {changed.dbu})")
    print(f"base layers: comparing {base_cell.name} of {options.base} and {options.changed}")

    # XOR each layer of the flattened cells
    failed = []
    for name, layer, datatype in entries:
        before = flat_region(base, base_cell, layer, datatype)
        after = flat_region(changed, changed_cell, layer, datatype)
        difference = before ^ after
        area = difference.area() * base.dbu * base.dbu
        verdict = "same" if difference.is_empty() else "DIFFERENT"
        print(f"base layers: {name:8s} {layer:3d}/{datatype:<3d} {before.count():9d} {after.count():9d} shapes, "
              f"xor {difference.count()} shapes {area:.4f} um2 {verdict}")
        if not difference.is_empty():
            box = difference.bbox()
            print(f"base layers:   first difference within ({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f}) "
                  f"to ({box.right * base.dbu:.3f}, {box.top * base.dbu:.3f}) um")
            failed.append(f"{name} {layer}/{datatype}")
    print(f"base layers: {time.time() - start:.0f} s")

    if failed:
        print(f"base layers: FAIL {len(failed)} layers differ: {', '.join(failed)}")
        return 1
    print(f"base layers: PASS {len(entries)} layers equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
