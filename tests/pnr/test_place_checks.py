"""Placement checks on the placed design, and on copies of it made wrong on purpose"""

import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
RUN = Path(os.environ.get("PNR_RUN", ROOT / "build" / "pnr" / "main"))
if not RUN.is_absolute():
    RUN = ROOT / RUN
FUNC_SDC = Path(os.environ.get("PNR_SDC_FUNC", "constraints/kpse_func.sdc"))
if not FUNC_SDC.is_absolute():
    FUNC_SDC = ROOT / FUNC_SDC
ITEMS = ["sdc_objects", "unconstrained_endpoints", "timing_setup", "placement", "macros",
         "supply_pins", "power_grid", "sequential_vt"]


@pytest.fixture(scope="module")
def placed():
    path = RUN / "8_detail.def"
    assert path.exists(), f"{path} is missing: run 'make place' first"
    return path.read_text()


def check(tmp_path, text=None, sdc=FUNC_SDC):
    """Run the placement checks on a DEF copy and return their items by name."""
    path = RUN / "8_detail.def"
    if text is not None:
        path = tmp_path / "wrong.def"
        path.write_text(text)
    print(f"checking {path} under {sdc}")
    result = subprocess.run(["make", "-s", "--no-print-directory", "check-place-def", f"PNR_CHECK_DEF={path}",
                             f"PNR_RUN={tmp_path}", f"PNR_SDC_FUNC={sdc}"],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout[-4000:], result.stderr[-2000:])
    items = {name: verdict for verdict, name in re.findall(r"^(PASS|FAIL) (\w+): ", result.stdout, re.M)}
    assert sorted(items) == sorted(ITEMS), f"items missing from the check: {sorted(set(ITEMS) - set(items))}"
    return result, items


def failed(items):
    return sorted(name for name, verdict in items.items() if verdict == "FAIL")


def test_checks_pass_on_placed_copy(placed, tmp_path):
    result, items = check(tmp_path)
    assert result.returncode == 0
    assert failed(items) == []


def expanded_sdc(path):
    """Return an SDC with each sourced file of the project written in its place."""
    lines = []
    for line in path.read_text().splitlines():
        match = re.match(r"^source (constraints/\S+\.sdc)$", line)
        lines.append(expanded_sdc(ROOT / match.group(1)) if match else line)
    return "\n".join(lines) + "\n"


def test_checks_fail_on_bogus_port(placed, tmp_path):
    sdc = expanded_sdc(FUNC_SDC)
    assert "[get_ports tree_tready]" in sdc
    wrong = tmp_path / "bogus.sdc"
    wrong.write_text(sdc.replace("[get_ports tree_tready]", "[get_ports tree_readyy]"))
    result, items = check(tmp_path, sdc=wrong)
    assert result.returncode != 0
    assert "sdc_objects" in failed(items)
    assert re.search(r"^FAIL sdc_objects: .*'tree_readyy' not found", result.stdout, re.M)


def test_checks_fail_on_unconstrained_endpoint(placed, tmp_path):
    sdc = expanded_sdc(FUNC_SDC)
    lines = [line for line in sdc.splitlines() if "[get_ports src_tready]" in line]
    assert len(lines) == 2
    wrong = tmp_path / "free.sdc"
    wrong.write_text("\n".join(line for line in sdc.splitlines() if line not in lines) + "\n")
    result, items = check(tmp_path, sdc=wrong)
    assert result.returncode != 0
    assert failed(items) == ["timing_setup", "unconstrained_endpoints"]
    assert re.search(r"^FAIL unconstrained_endpoints: 1 under .*: src_tready$", result.stdout, re.M)


def test_checks_fail_on_stacked_macro(placed, tmp_path):
    pattern = r"^(\s+- {} \S+ \+ FIXED \( )(\d+) (\d+)( \) \w+ ;)$"
    target = re.search(pattern.format(re.escape("u_stats_mem.u_bank0")), placed, re.M)
    moved = re.search(pattern.format(re.escape("u_stats_mem.u_bank1")), placed, re.M)
    assert target and moved, "the statistics banks are not in the DEF"
    wrong = placed[:moved.start()] + f"{moved.group(1)}{target.group(2)} {target.group(3)}{moved.group(4)}" + placed[moved.end():]
    result, items = check(tmp_path, wrong)
    assert result.returncode != 0
    assert failed(items) == ["macros", "placement"]
    assert "FAIL macros: u_stats_mem.u_bank0 overlaps u_stats_mem.u_bank1" in result.stdout


def test_checks_fail_on_cut_rail(placed, tmp_path):
    # Take the VDD rail of one row off M1 and M2, with its vias: the cells
    # on that rail keep their pins but lose the supply.
    start = placed.index("\n    - VDD ( PIN VDD )")
    end = placed.index("\n    - VSS ( PIN VSS )")
    lines = placed[start:end].split("\n")
    heights = [match.group(1) for line in lines if (match := re.search(r"FOLLOWPIN \( \d+ (\d+) \)", line))]
    height = heights[len(heights) // 2]
    kept = [line for line in lines if not re.search(rf"FOLLOWPIN \( \d+ {height} \)", line)]
    assert len(lines) - len(kept) >= 2
    wrong = placed[:start] + "\n".join(kept) + placed[end:]
    result, items = check(tmp_path, wrong)
    assert result.returncode != 0
    assert failed(items) == ["power_grid"]
    assert re.search(r"^FAIL power_grid: VDD misses \d+ supply pins", result.stdout, re.M)


def test_checks_fail_on_rvt_flop(placed, tmp_path):
    flop = re.search(r"^(\s+- \S+ SDFHx1_ASAP7_75t_)L( \+ )", placed, re.M)
    assert flop, "no LVT scan flop in the DEF"
    wrong = placed[:flop.start()] + f"{flop.group(1)}R{flop.group(2)}" + placed[flop.end():]
    result, items = check(tmp_path, wrong)
    assert result.returncode != 0
    assert failed(items) == ["sequential_vt"]
    assert re.search(r"^FAIL sequential_vt: 1 of \d+ do not: ", result.stdout, re.M)
