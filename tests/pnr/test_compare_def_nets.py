"""Nets comparison of an ECO on small DEF files made here"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "compare_def_nets.py"

BASE_NETS = {
    "a": "( u1 Y ) ( u2 A ) + USE SIGNAL + ROUTED M2 ( 100 200 ) ( 300 * )",
    "b": "( u2 Y ) ( u3 A ) + USE SIGNAL + ROUTED M3 ( 400 200 ) ( * 600 )",
    "tie": "( tie0 L ) ( spare1 A ) + USE SIGNAL + ROUTED M2 ( 500 500 ) ( 520 * )",
}


def write_def(path, nets):
    lines = ["VERSION 5.8 ;", "DESIGN top ;", f"NETS {len(nets)} ;"]
    for name, body in nets.items():
        lines.append(f"    - {name} {body} ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def run(tmp_path, changed, touched):
    base = write_def(tmp_path / "base.def", BASE_NETS)
    after = write_def(tmp_path / "eco.def", changed)
    listed = tmp_path / "touched.txt"
    listed.write_text("# touched\n" + "".join(f"{name}\n" for name in touched))
    return subprocess.run([sys.executable, str(SCRIPT), str(base), str(after), "--touched", str(listed)],
                          capture_output=True, text=True)


def test_touched_nets_and_a_new_one_pass(tmp_path):
    changed = dict(BASE_NETS)
    changed["a"] = "( u1 Y ) ( spare1 A ) + USE SIGNAL + ROUTED M2 ( 100 200 ) ( 500 * )"
    changed["tie"] = "( tie0 L ) + USE SIGNAL"
    changed["eco_new"] = "( spare1 Y ) ( u2 A ) + USE SIGNAL + ROUTED M2 ( 500 200 ) ( 300 * )"
    result = run(tmp_path, changed, ["a", "tie", "eco_new"])
    assert result.returncode == 0, result.stdout
    assert "0 rewired by the router without being touched" in result.stdout


def test_untouched_net_with_other_wires_is_reported(tmp_path):
    changed = dict(BASE_NETS)
    changed["b"] = "( u2 Y ) ( u3 A ) + USE SIGNAL + ROUTED M3 ( 400 200 ) ( * 640 )"
    result = run(tmp_path, changed, [])
    assert result.returncode == 0, result.stdout
    assert "b has other wires, not touched by the change" in result.stdout
    assert "1 rewired by the router without being touched" in result.stdout


def test_untouched_net_with_other_pins_fails(tmp_path):
    changed = dict(BASE_NETS)
    changed["b"] = "( u2 Y ) + USE SIGNAL + ROUTED M3 ( 400 200 ) ( * 600 )"
    result = run(tmp_path, changed, [])
    assert result.returncode == 1
    assert "FAIL 1 nets added, removed or reconnected outside the change: b" in result.stdout


def test_removed_net_fails(tmp_path):
    changed = {name: body for name, body in BASE_NETS.items() if name != "b"}
    result = run(tmp_path, changed, ["b"])
    assert result.returncode == 1
    assert "b is gone" in result.stdout


def test_missing_nets_section_fails(tmp_path):
    base = write_def(tmp_path / "base.def", BASE_NETS)
    empty = tmp_path / "empty.def"
    empty.write_text("VERSION 5.8 ;\nDESIGN top ;\nEND DESIGN\n")
    listed = tmp_path / "touched.txt"
    listed.write_text("")
    result = subprocess.run([sys.executable, str(SCRIPT), str(base), str(empty), "--touched", str(listed)],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "FAIL no NETS section" in result.stdout + result.stderr
