"""Base-layer check on small GDS files made here"""

import os
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb
import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_base_layers.py"

# name, layer, datatype, as a layer properties file gives them
LAYERS = [("well", 1, 0), ("fin", 2, 0), ("P_SUB", 3, 251), ("Gate", 7, 0), ("Dummy", 8, 0), ("GCut", 10, 0),
          ("Active", 11, 0), ("Nselect", 12, 0), ("Pselect", 13, 0), ("LIG", 16, 0), ("LISD", 17, 0),
          ("V0", 18, 0), ("M1", 19, 0), ("M2", 20, 0), ("SDT", 88, 0), ("SLVT", 97, 0), ("LVT", 98, 0),
          ("SRAMVT", 110, 0)]


def write_map(path, leave_out=()):
    entries = "".join(
        f"<properties><name>{layer} / {datatype} {name} drawing</name><source>{layer}/{datatype}@1</source></properties>"
        for name, layer, datatype in LAYERS if name not in leave_out)
    path.write_text(f"<?xml version=\"1.0\"?><layer-properties>{entries}</layer-properties>")
    return path


def write_gds(path, moved=0, wide=False, wire=0, top_name="top"):
    """Three inverters in a row and an M2 wire; options spoil one of them."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    index = {name: layout.layer(layer, datatype) for name, layer, datatype in LAYERS}
    cells = {}
    for name, width in (("inv", 216), ("inv_wide", 270))[:2 if wide else 1]:
        cell = layout.create_cell(name)
        cell.shapes(index["Active"]).insert(kdb.Box(20, 20, width - 20, 250))
        cell.shapes(index["Gate"]).insert(kdb.Box(width // 2 - 8, 0, width // 2 + 8, 270))
        cell.shapes(index["V0"]).insert(kdb.Box(40, 100, 58, 118))
        cell.shapes(index["M1"]).insert(kdb.Box(30, 90, 68, 128))
        cells[name] = cell
    top = layout.create_cell(top_name)
    for slot in range(3):
        master = cells["inv_wide" if wide and slot == 1 else "inv"]
        shift = moved if slot == 1 else 0
        top.insert(kdb.CellInstArray(master.cell_index(), kdb.Trans(slot * 432 + shift, 0)))
    top.shapes(index["M2"]).insert(kdb.Box(0, 150, 1200 + wire, 168))
    layout.write(str(path))
    return path


def run(*args):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, args)], cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


@pytest.fixture
def files(tmp_path):
    return {
        "map": write_map(tmp_path / "layers.lyp"),
        "base": write_gds(tmp_path / "base.gds"),
    }


def test_same_cells_with_other_wires_pass(files, tmp_path):
    changed = write_gds(tmp_path / "wired.gds", wire=500)
    result = run(files["base"], changed, "--map", files["map"])
    assert result.returncode == 0
    assert "base layers: PASS" in result.stdout


def test_cell_moved_by_one_site_fails(files, tmp_path):
    changed = write_gds(tmp_path / "moved.gds", moved=54)
    result = run(files["base"], changed, "--map", files["map"])
    assert result.returncode == 1
    assert "Active    11/0" in result.stdout and "DIFFERENT" in result.stdout
    assert "base layers: FAIL" in result.stdout


def test_resized_cell_fails(files, tmp_path):
    changed = write_gds(tmp_path / "wide.gds", wide=True)
    result = run(files["base"], changed, "--map", files["map"])
    assert result.returncode == 1
    assert "base layers: FAIL" in result.stdout


def test_missing_file_fails(files, tmp_path):
    result = run(files["base"], tmp_path / "none.gds", "--map", files["map"])
    assert result.returncode != 0
    assert "no file" in result.stdout + result.stderr


def test_missing_cell_fails(files, tmp_path):
    changed = write_gds(tmp_path / "renamed.gds", top_name="other")
    result = run(files["base"], changed, "--map", files["map"])
    assert result.returncode != 0
    assert "has no cell top" in result.stdout + result.stderr
    result = run(files["base"], files["base"], "--map", files["map"], "--cell", "absent")
    assert result.returncode != 0
    assert "has no cell absent" in result.stdout + result.stderr


def test_missing_map_entry_fails(files, tmp_path):
    partial = write_map(tmp_path / "partial.lyp", leave_out=("LISD",))
    result = run(files["base"], files["base"], "--map", partial)
    assert result.returncode != 0
    assert "has no entry for LISD" in result.stdout + result.stderr


def test_kit_map_lists_every_base_layer(files):
    assert os.environ.get("FLOW_HOME"), "FLOW_HOME is not set, so the kit's layer map cannot be found"
    result = run(files["base"], files["base"])
    assert result.returncode == 0
    assert "KLayout/asap7.lyp" in result.stdout
