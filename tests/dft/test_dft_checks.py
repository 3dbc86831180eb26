"""Scan, Vt and keep-out checks on the stitched layout, and on copies of it made wrong on purpose"""

import csv
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan  # noqa: E402
import defread  # noqa: E402


def build_path(name, default):
    path = Path(os.environ.get(name, default))
    return path if path.is_absolute() else ROOT / path


LAYOUT = build_path("DFT_DEF", "build/pnr/main/8_detail.def")
CHAINS = build_path("DFT_CHAINS", "build/pnr/main/scan_chains.tsv")


@pytest.fixture(scope="module")
def layout():
    assert LAYOUT.exists(), f"{LAYOUT} is missing: place and stitch first"
    assert CHAINS.exists(), f"{CHAINS} is missing: stitch the chains first"
    return LAYOUT.read_text()


@pytest.fixture(scope="module")
def chains():
    with open(CHAINS) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    order = {}
    for row in sorted(rows, key=lambda row: (int(row["chain"]), int(row["position"]))):
        order.setdefault(int(row["chain"]), []).append(row["instance"])
    return order


def run(script, *args):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, args)],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def move_connection(text, connection, to_connection):
    """Take a connection off its net and put it on the net that holds another."""
    assert connection in text, f"{connection} is not in the DEF"
    text = text.replace(" " + connection, "", 1)
    assert to_connection in text, f"{to_connection} is not in the DEF"
    return text.replace(to_connection, f"{to_connection} {connection}", 1)


def write(tmp_path, text):
    path = tmp_path / "wrong.def"
    path.write_text(text)
    return path


def test_scan_check_passes(layout):
    result = run("check_scan.py", LAYOUT, "--chains", CHAINS)
    assert result.returncode == 0
    assert "PASS scan_chain_clocks" in result.stdout
    assert "PASS scan_chain_synchronizers" in result.stdout


def test_scan_check_fails_on_a_mixed_chain(layout, chains, tmp_path):
    flop = def_name(chains[0][len(chains[0]) // 2])
    wrong = move_connection(layout, f"( {flop} CLK )", "( PIN reg_clk )")
    result = run("check_scan.py", write(tmp_path, wrong), "--chains", CHAINS)
    assert result.returncode == 1
    assert (f"FAIL scan_chain_clocks: 1 of 9 chains off their clock, such as chain 0 "
            f"({len(chains[0]) - 1} on clk, 1 on reg_clk, planned clk)") in result.stdout


def test_scan_check_fails_on_a_synchronizer_at_the_end(layout, chains, tmp_path):
    first = next(name for name in chains[8] if re.search(r"_sync\.stage_q\[0\]", name))
    wrong = move_connection(layout, "( PIN scan_out[8] )", f"( {def_name(first)} QN )")
    result = run("check_scan.py", write(tmp_path, wrong), "--chains", CHAINS)
    assert result.returncode == 1
    assert f"FAIL scan_chain_synchronizers: {first} at an end of chain 8\n" in result.stdout


def test_scan_check_fails_on_a_cut_chain(layout, chains, tmp_path):
    flop = def_name(chains[5][100])
    wrong = layout.replace(f" ( {flop} SI )", "", 1)
    result = run("check_scan.py", write(tmp_path, wrong), "--chains", CHAINS)
    assert result.returncode == 1
    assert "FAIL scan_chain_paths: 1 of 9 chains broken, such as chain 5 stops" in result.stdout
    assert "FAIL scan_chain_cover" in result.stdout


def test_vt_check_counts_slvt(layout, tmp_path):
    result = run("check_vt.py", LAYOUT)
    assert "PASS slvt_share" in result.stdout
    wrong = re.sub(r"^(\s+- \S+ (?!TAPCELL)\w+_ASAP7_75t_)R ", r"\1SL ", layout, flags=re.M)
    result = run("check_vt.py", write(tmp_path, wrong))
    assert result.returncode == 1
    assert "FAIL slvt_share" in result.stdout


def keepout_point(layout):
    design = defread.read(LAYOUT)
    settings = defread.read_settings(ROOT / "flow" / "settings.tcl", os.environ)
    box = check_floorplan.keepout(design, check_floorplan.core_box(design), settings)
    return (box[0] + box[2]) // 2, (box[1] + box[3]) // 2


def add_after(text, section, line):
    match = re.search(rf"^{section} \d+ ;\n", text, re.M)
    assert match, f"no {section} section"
    return text[:match.end()] + line + "\n" + text[match.end():]


def test_keepout_fails_on_a_signal_wire(layout, tmp_path):
    result = run("check_floorplan.py", LAYOUT)
    assert "PASS keepout_shapes" in result.stdout
    x, y = keepout_point(layout)
    wrong = add_after(layout, "NETS", f"    - keepout_probe + ROUTED M3 ( {x - 500} {y} ) ( {x + 500} * ) ;")
    result = run("check_floorplan.py", write(tmp_path, wrong))
    assert result.returncode == 1
    assert re.search(r"^FAIL keepout_shapes: .*keepout_probe on M3", result.stdout, re.M)


def test_keepout_fails_on_a_supply_strap(layout, tmp_path):
    x, y = keepout_point(layout)
    wrong = add_after(layout, "SPECIALNETS", f"    - keepout_probe + ROUTED M6 288 ( {x} {y - 500} ) ( * {y + 500} ) ;")
    result = run("check_floorplan.py", write(tmp_path, wrong))
    assert result.returncode == 1
    assert re.search(r"^FAIL keepout_shapes: .*keepout_probe on M6", result.stdout, re.M)
