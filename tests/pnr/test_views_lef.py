"""Abstract check and port comparison of the views, on the views and on copies made wrong on purpose"""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
LEF = Path(os.environ.get("PNR_VIEWS", ROOT / "build/pnr/views")) / "kpse.lef"


def run_check(lef):
    print(f"checking {lef}")
    result = subprocess.run([sys.executable, "scripts/check_views_lef.py", str(lef),
                             "--outline", str(LEF.parent / "outline.txt")],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    return result


@pytest.fixture(scope="module")
def text():
    assert LEF.exists(), f"no abstract at {LEF}"
    return LEF.read_text()


def test_views_pass(text):
    result = run_check(LEF)
    assert result.returncode == 0
    assert "lef: passed" in result.stdout


# Move clk from the west edge to the east edge, at the same height.
def test_pin_on_wrong_edge(text, tmp_path):
    block = re.search(r"PIN clk\n.*?END clk\n", text, re.S).group(0)
    width = float(re.search(r"SIZE ([\d.]+) BY", text).group(1))
    moved = re.sub(r"RECT\s+0 ([\d.]+) ([\d.]+) ([\d.]+) ;",
                   lambda m: f"RECT  {width - float(m.group(2)):g} {m.group(1)} {width:g} {m.group(3)} ;", block)
    assert moved != block
    bad = tmp_path / "kpse.lef"
    bad.write_text(text.replace(block, moved))
    result = run_check(bad)
    assert result.returncode == 1
    assert "lef: FAIL clk lies on the east edge, not the west edge" in result.stdout


# Put an M3 obstruction back over the whole keep-out.
def test_obstruction_in_keepout(text, tmp_path):
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    bad = tmp_path / "kpse.lef"
    bad.write_text(text.replace("    LAYER M3 ;\n",
                                f"    LAYER M3 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n", 1))
    result = run_check(bad)
    assert result.returncode == 1
    assert re.search(r"lef: FAIL obstruction on M3 .* reaches into the keep-out", result.stdout)


# Port figures of a views check, with one early output of the slow model
# made 20 ps later, as an arc of the model changed by that much would be.
CHECK = Path(os.environ.get("VIEWS_CHECK", ROOT / "build/views_check"))
KNOWN = ROOT / "flow/parent/known_differences.tsv"


def compare(folder):
    print(f"comparing the figures in {folder}")
    result = subprocess.run([sys.executable, "scripts/compare_port_figures.py", str(folder),
                             "--known", str(KNOWN)], cwd=ROOT, capture_output=True, text=True)
    print(result.stdout[-2000:])
    return result


def test_changed_arc(tmp_path):
    files = sorted(CHECK.glob("ports_*_*.txt"))
    assert files, f"no port figures in {CHECK}"
    for path in files:
        (tmp_path / path.name).write_text(path.read_text())
    parent = tmp_path / "ports_parent_slow.txt"
    lines = parent.read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith("{tree_tdata[49]}"))
    words = lines[index].split()
    words[5] = f"{float(words[5]) + 20:.2f}"
    lines[index] = " ".join(words)
    parent.write_text("\n".join(lines) + "\n")
    flat = (tmp_path / "ports_flat_boundary_slow.txt").read_text()
    layout = float(re.search(r"^\{tree_tdata\[49\]\} \S+ \S+ \S+ \S+ (\S+)", flat, re.M).group(1))
    result = compare(tmp_path)
    assert result.returncode == 1
    found = re.search(r"ports: FAIL slow tree_tdata\[49\] early: .* difference ([+-][\d.]+)", result.stdout)
    assert found, "the moved figure is not listed"
    assert abs(float(found.group(1)) - (float(words[5]) - layout)) < 0.1


# The same figures with the flat layout giving no path from tree_tready, as a
# port that the block leaves untimed but the model still times would show.
def test_figure_only_in_model(tmp_path):
    files = sorted(CHECK.glob("ports_*_*.txt"))
    assert files, f"no port figures in {CHECK}"
    for path in files:
        (tmp_path / path.name).write_text(path.read_text())
    flat = tmp_path / "ports_flat_boundary_slow.txt"
    lines = flat.read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith("tree_tready "))
    words = lines[index].split()
    words[4:6] = ["-", "-"]
    lines[index] = " ".join(words)
    flat.write_text("\n".join(lines) + "\n")
    result = compare(tmp_path)
    assert result.returncode == 1
    assert re.search(r"ports: FAIL slow tree_tready setup: the model gives [\d.]+, the layout no figure", result.stdout)
