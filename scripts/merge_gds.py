# GDS merge

import os
import re
import sys

import pya

settings_path = os.path.abspath(settings)  # noqa: F821 (given by -rd)
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(settings_path)), "scripts"))
import defread  # noqa: E402

layout_path = source  # noqa: F821 (given by -rd)
out_path = out  # noqa: F821 (given by -rd)

# The kit ships no layout for its fake SRAMs and register files: they stay
# empty cells, as sign-off takes them for black boxes.
ALLOW_EMPTY = re.compile(r"fake.*")

values = defread.read_settings(settings_path, os.environ)
platform = values["platform_dir"]
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)]
lefs += [os.path.join(lef_dir, values[name] + ".lef") for name in ("stats_master", "queue_master", "record_master")]
cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# Read the DEF with the platform's technology, naming every LEF by its full
# path: the technology file's own LEF paths count from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
print(f"gds: reading {layout_path} with {len(lefs)} LEF files")
layout = pya.Layout()
layout.read(layout_path, options)
top = layout.top_cell()

# Empty the cells that the LEF views made, keeping the vias, and fill them
# from the cell layouts.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_layouts:
    print(f"gds: merging {path}")
    layout.read(path)

# Copy the design alone, without the library's unused cells.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.cell_index() != result_top.cell_index())
missing = [name for name in empty if not ALLOW_EMPTY.fullmatch(name)]
for name in empty:
    if name not in missing:
        print(f"gds: {name} has no layout in the kit and stays empty")
if missing:
    print(f"gds: FAIL {len(missing)} cells without layout: {' '.join(missing[:10])}")
    sys.exit(1)

result.write(out_path)
print(f"gds: {out_path} written, {result.cells()} cells under {top.name}")
