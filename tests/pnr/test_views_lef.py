"""Abstract check on the views and on copies made wrong on purpose"""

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
    result = subprocess.run([sys.executable, "scripts/check_views_lef.py", str(lef)],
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
