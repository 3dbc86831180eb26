"""Spoiled copies of a GDS for the base-layer check"""

import argparse
import os
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import defread  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def first_instance(top, name):
    """The instance of a cell lowest and then leftmost in the top cell."""
    found = [inst for inst in top.each_inst() if inst.cell.name == name]
    if not found:
        raise SystemExit(f"base layer copies: FAIL no instance of {name} in {top.name}")
    return min(found, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS to copy")
    parser.add_argument("out_dir", help="folder for moved.gds and resized.gds")
    parser.add_argument("--master", default="INVx1_ASAP7_75t_R", help="cell moved, and resized")
    parser.add_argument("--resize-to", default="INVx2_ASAP7_75t_R", help="cell that the resized copy takes")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    options = parser.parse_args()

    site_um = float(defread.read_settings(options.settings, os.environ)["site_width"])
    os.makedirs(options.out_dir, exist_ok=True)

    # move one cell by one site to the right
    layout = kdb.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    inst = first_instance(top, options.master)
    before = inst.trans.disp
    inst.transform(kdb.Trans(kdb.Vector(round(site_um / layout.dbu), 0)))
    moved = os.path.join(options.out_dir, "moved.gds")
    layout.write(moved)
    print(f"base layer copies: {options.master} at ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) um "
          f"moved by one site ({site_um} um) in {moved}")

    # give the same cell another master in place
    layout = kdb.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    wider = layout.cell(options.resize_to)
    if wider is None:
        raise SystemExit(f"base layer copies: FAIL no cell {options.resize_to} in {options.gds}")
    inst = first_instance(top, options.master)
    inst.cell_index = wider.cell_index()
    resized = os.path.join(options.out_dir, "resized.gds")
    layout.write(resized)
    print(f"base layer copies: {options.master} at ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) um "
          f"made a {options.resize_to} in {resized}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
