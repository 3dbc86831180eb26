"""Layout checks on the placed design, and on copies of it made wrong on purpose"""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
RUN = Path(os.environ.get("PNR_RUN", ROOT / "build" / "pnr" / "main"))
if not RUN.is_absolute():
    RUN = ROOT / RUN


@pytest.fixture(scope="module")
def placed():
    path = RUN / "8_detail.def"
    assert path.exists(), f"{path} is missing: run 'make place' first"
    return path.read_text()


def run(script, *args):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, args)],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def move_component(text, name, dx=0, orient=None, to=None):
    pattern = re.compile(r"^(\s+- " + re.escape(name) + r" \S+ \+ \w+ \( )(\d+) (\d+)( \) )(\w+)( ;)$", re.M)
    match = pattern.search(text)
    assert match, f"{name} is not in the DEF"
    x, y = to if to else (int(match.group(2)) + dx, int(match.group(3)))
    replacement = f"{match.group(1)}{x} {y}{match.group(4)}{orient or match.group(5)}{match.group(6)}"
    return text[:match.start()] + replacement + text[match.end():]


def test_floorplan_passes_on_stitched_layout(placed):
    result = run("check_floorplan.py", RUN / "8_detail.def", "--floorplan", RUN / "3_taps.def")
    assert result.returncode == 0
    assert re.search(r"^PASS scan_chains: 9 of 9 chains, (\d+) of \1 scan flops", result.stdout, re.M)


def test_floorplan_fails_unstitched():
    path = RUN / "5_slices.def"
    assert path.exists(), f"{path} is missing: run 'make place' first"
    result = run("check_floorplan.py", path, "--floorplan", RUN / "3_taps.def")
    assert result.returncode == 1
    assert "FAIL scan_chains: not stitched (0 of 9 chains" in result.stdout
    assert "floorplan check failed: scan_chains" in result.stdout


def test_floorplan_fails_on_cut_chain(placed, tmp_path):
    rows = (RUN / "scan_chains.tsv").read_text().splitlines()[1:]
    flop = next(line.split("\t")[2] for line in rows if line.startswith("3\t100\t"))
    pins = [match for match in re.finditer(r"\( (\S+) SI \)", placed) if match.group(1).replace("\\", "") == flop]
    assert len(pins) == 1, f"no single scan input of {flop} in the DEF"
    path = tmp_path / "cut.def"
    path.write_text(placed[:pins[0].start()] + placed[pins[0].end():])
    result = run("check_floorplan.py", path, "--floorplan", RUN / "3_taps.def")
    assert result.returncode == 1
    assert re.search(r"^FAIL scan_chains: 8 of 9 chains, .*; chain 3 stops after ", result.stdout, re.M)


def test_floorplan_fails_on_wrong_def(placed, tmp_path):
    stats = sorted(re.findall(r"^\s+- (\S+) fakeram_256x128 ", placed, re.M))
    cell = re.search(r"^\s+- (\S+) INVx1_ASAP7_75t_\w+ \+ PLACED", placed, re.M).group(1)
    wrong = move_component(placed, stats[0], orient="N")
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", placed, re.M).groups()]
    wrong = move_component(wrong, cell, to=(die[2] - 8100, die[3] - 8100))
    wrong = re.sub(r"(- clk \+ NET clk .*?\+ FIXED \( )\d+", r"\g<1>200000", wrong, count=1, flags=re.S)
    path = tmp_path / "wrong.def"
    path.write_text(wrong)
    result = run("check_floorplan.py", path, "--floorplan", RUN / "3_taps.def")
    assert result.returncode == 1
    assert "FAIL macro_orientation fakeram_256x128" in result.stdout
    assert "FAIL keepout_cells" in result.stdout
    assert "FAIL pin_sides" in result.stdout


def test_floorplan_fails_on_wrong_setting(placed, tmp_path):
    settings = (ROOT / "flow" / "settings.tcl").read_text()
    settings = re.sub(r"^set core_aspect .*$", "set core_aspect 1.8", settings, flags=re.M)
    path = tmp_path / "settings.tcl"
    path.write_text(settings)
    result = run("check_floorplan.py", RUN / "8_detail.def", "--floorplan", RUN / "3_taps.def",
                 "--settings", path)
    assert result.returncode == 1
    assert "FAIL aspect_ratio" in result.stdout


def test_slices_hold_their_slots(placed):
    result = run("check_slices.py", RUN / "8_detail.def", RUN / "slots.tsv")
    assert result.returncode == 0
    assert "PASS slices" in result.stdout


def test_slices_fail_on_a_moved_register(placed, tmp_path):
    slots = (RUN / "slots.tsv").read_text().splitlines()
    name = next(line.split("\t")[0] for line in slots if not line.startswith("#"))
    path = tmp_path / "moved.def"
    path.write_text(move_component(placed, name, dx=3 * 54))
    result = run("check_slices.py", path, RUN / "slots.tsv")
    assert result.returncode == 1
    assert "FAIL slices: 1 registers off their slots" in result.stdout
