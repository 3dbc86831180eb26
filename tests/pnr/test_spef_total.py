"""SPEF totals on small files made here"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "spef_total.py"


def spef(capacitances, unit="1 PF"):
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "kpse"', "*T_UNIT 1 NS", f"*C_UNIT {unit}", "*R_UNIT 1 OHM", ""]
    for number, value in enumerate(capacitances, 3):
        lines += [f"*D_NET *{number} {value}", "*CONN", "*END", ""]
    return "\n".join(lines) + "\n"


def run(tmp_path, text, reference):
    (tmp_path / "view.spef").write_text(text)
    (tmp_path / "signoff.spef").write_text(reference)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "view.spef"),
                           "--against", str(tmp_path / "signoff.spef")], capture_output=True, text=True)


def test_equal_totals_pass(tmp_path):
    result = run(tmp_path, spef([0.001, 0.002]), spef([1.0, 2.0], unit="1 FF"))
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout and "+0.00%" in result.stdout


def test_one_percent_over_fails(tmp_path):
    result = run(tmp_path, spef([0.00101, 0.00202]), spef([0.001, 0.002]))
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "+1.00%" in result.stdout


def test_missing_net_fails(tmp_path):
    result = run(tmp_path, spef([0.003]), spef([0.001, 0.002]))
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "1 nets" in result.stdout


def test_unreadable_net_line_fails(tmp_path):
    result = run(tmp_path, spef([0.001, 0.002]).replace("*D_NET *4 0.002", "*D_NET *4"), spef([0.001, 0.002]))
    assert result.returncode == 1
    assert "unreadable net line" in result.stdout


def test_empty_file_fails(tmp_path):
    result = run(tmp_path, spef([]), spef([0.001]))
    assert result.returncode == 1
    assert "holds no net" in result.stdout
