"""Spare cell check on the placed design, and on copies of it made wrong on purpose"""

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
CHECK = ROOT / "scripts" / "check_spares.py"
COMPONENT = re.compile(r"^\s+- (spare_c\d+_(\w+?)_\d+) \S+ .*?\( (-?\d+) (-?\d+) \)")


@pytest.fixture(scope="module")
def placed():
    path = RUN / "8_detail.def"
    assert path.exists(), f"{path} is missing: run 'make place' first"
    return path.read_text()


def run(path):
    print(f"checking {path}")
    result = subprocess.run([sys.executable, str(CHECK), str(path)], cwd=ROOT, capture_output=True, text=True)
    print(result.stdout[-4000:], result.stderr[-2000:])
    verdicts = dict((name, verdict) for verdict, name in re.findall(r"^(PASS|FAIL) ([\w ]+?): ", result.stdout, re.M))
    return result, verdicts


def test_check_passes_on_placed_copy(placed):
    result, verdicts = run(RUN / "8_detail.def")
    assert result.returncode == 0
    assert verdicts["spare_reach nand2"] == "PASS"
    assert verdicts["spare_reach dff"] == "PASS"


def test_check_fails_without_west_nand2(placed, tmp_path):
    xs = [int(match.group(3)) for line in placed.splitlines() if (match := COMPONENT.match(line))]
    middle = (min(xs) + max(xs)) // 2
    kept = []
    removed = 0
    for line in placed.splitlines():
        match = COMPONENT.match(line)
        if match and match.group(2) == "nand2" and int(match.group(3)) < middle:
            removed += 1
            continue
        kept.append(line)
    print(f"removed {removed} nand2 spares west of x = {middle}")
    assert removed > 0
    wrong = tmp_path / "west_nand2.def"
    wrong.write_text("\n".join(kept) + "\n")
    result, verdicts = run(wrong)
    assert result.returncode == 1
    assert verdicts["spare_reach nand2"] == "FAIL"
    assert verdicts["spare_reach nor2"] == "PASS"


def test_check_fails_on_unreadable_def(tmp_path):
    wrong = tmp_path / "cut.def"
    wrong.write_text("VERSION 5.8 ;\nDESIGN kpse ;\n")
    result, verdicts = run(wrong)
    assert result.returncode == 1
    assert verdicts.get("spare_inputs") == "FAIL"


def test_check_fails_on_missing_def(tmp_path):
    result, verdicts = run(tmp_path / "absent.def")
    assert result.returncode == 1
    assert verdicts.get("spare_inputs") == "FAIL"


def test_check_fails_on_flop_behind_gates_only(placed, tmp_path):
    lines = placed.splitlines()
    gates = {match.group(1) for line in lines if (match := re.match(r"^\s+- (\S+) ICG\S*", line))}
    nets = lines.index(next(line for line in lines if line.startswith("NETS ")))
    spare_pin = re.compile(r"\( spare_c\d+_dff_\d+ CLK \)")
    hit = next(index for index in range(nets, len(lines)) if spare_pin.search(lines[index]))
    start = max(index for index in range(nets, hit + 1) if lines[index].lstrip().startswith("- "))
    end = next(index for index in range(hit, len(lines)) if lines[index].rstrip().endswith(";"))

    # keep only the clock gates and the spares on that net
    def keep(match):
        name = match.group(1)
        return match.group(0) if name.startswith("spare_") or name in gates else ""
    removed = 0
    for index in range(start, end + 1):
        before = lines[index]
        lines[index] = re.sub(r"\( (\S+) CLK \)", keep, before)
        removed += before.count(" CLK )") - lines[index].count(" CLK )")
    print(f"took {removed} register clock pins off {lines[start].split()[1]}")
    assert removed > 0
    wrong = tmp_path / "flop_behind_gates.def"
    wrong.write_text("\n".join(lines) + "\n")
    result, verdicts = run(wrong)
    assert result.returncode == 1
    assert verdicts["spare_flop_leaf"] == "FAIL"
    assert verdicts["spare_reach dff"] == "PASS"
