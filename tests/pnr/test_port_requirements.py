"""Port requirements from small timing models made here"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "port_requirements.py"


def table(kind, first):
    return f'{kind}(template_1) {{\n values("{first},{first - 5}", "{first + 2},{first - 3}");\n}}\n'


def arc(kind, related, tables):
    related_line = f'related_pin : "{related}";\n' if related else ""
    return f"timing() {{\n{related_line}timing_type : {kind};\n{tables}}}\n"


def clock_pin(name, low, high):
    return (f'pin("{name}") {{\ndirection : input;\nclock : true;\n'
            + arc("min_clock_tree_path", None, table("cell_rise", low) + table("cell_fall", low + 4))
            + arc("max_clock_tree_path", None, table("cell_rise", high) + table("cell_fall", high + 6))
            + "}\n")


def input_pin(name, setup, hold, related="clk"):
    return (f'pin("{name}") {{\ndirection : input;\n'
            + arc("hold_rising", related, table("rise_constraint", hold) + table("fall_constraint", hold - 1))
            + arc("setup_rising", related, table("rise_constraint", setup) + table("fall_constraint", setup + 1))
            + "}\n")


def output_pin(name, early, late):
    return (f'pin("{name}") {{\ndirection : output;\n'
            + arc("rising_edge", "clk", table("cell_rise", early) + table("cell_fall", late))
            + "}\n")


def model(pins):
    return "library(kpse_test) {\ncell(kpse) {\n" + "".join(pins) + "}\n}\n"


GOOD = [clock_pin("clk", 100, 150), clock_pin("reg_clk", 40, 50),
        input_pin("src_tdata[0]", -80, 120), input_pin("src_tdata[1]", -70, 125),
        input_pin("reg_wdata[0]", 5, 30, "reg_clk"), output_pin("tree_tdata[0]", 200, 240)]


def run(tmp_path, pins):
    path = tmp_path / "model.lib"
    path.write_text(model(pins))
    out = tmp_path / "requirements.tsv"
    result = subprocess.run([sys.executable, str(SCRIPT), f"fast={path}", "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def test_good_model(tmp_path):
    result, out = run(tmp_path, GOOD)
    assert result.returncode == 0, result.stdout
    rows = {tuple(line.split("\t")[1:4]): line.split("\t")[4:]
            for line in out.read_text().splitlines()[2:]}
    assert rows[("src", "clk", "hold")] == ["125.00", "src_tdata[1]"]
    assert rows[("src", "clk", "setup")] == ["-69.00", "src_tdata[1]"]
    assert rows[("reg", "reg_clk", "hold")] == ["30.00", "reg_wdata[0]"]
    assert rows[("tree", "clk", "output_min")] == ["200.00", "tree_tdata[0]"]
    assert rows[("tree", "clk", "output_max")] == ["240.00", "tree_tdata[0]"]
    assert rows[("-", "clk", "clock_tree_min")] == ["100.00", "clk"]
    assert rows[("-", "clk", "clock_tree_max")] == ["156.00", "clk"]


def test_pin_outside_the_groups(tmp_path):
    result, _ = run(tmp_path, GOOD + [input_pin("debug_in", 0, 10)])
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "debug_in is in no port group" in result.stdout


def test_missing_clock_tree(tmp_path):
    result, _ = run(tmp_path, [pin for pin in GOOD if 'pin("reg_clk")' not in pin])
    assert result.returncode == 1
    assert "no min clock tree path for reg_clk" in result.stdout


def test_arc_without_related_pin(tmp_path):
    result, _ = run(tmp_path, GOOD + [input_pin("src_tlast", -60, 110, related=None)])
    assert result.returncode == 1
    assert "hold_rising arc without a related pin" in result.stdout


def test_arc_without_table(tmp_path):
    broken = 'pin("src_tvalid") {\ndirection : input;\n' + arc("hold_rising", "clk", "") + "}\n"
    result, _ = run(tmp_path, GOOD + [broken])
    assert result.returncode == 1
    assert "hold_rising arc without a table" in result.stdout
