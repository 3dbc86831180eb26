"""Abstract comparison on small LEF files made here, and on the block's abstract"""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "compare_lef.py"
BLOCK_LEF = ROOT / "build/pnr/views/kpse.lef"
TRACK = 0.048
WIDTH, HEIGHT = 20.16, 15.12


def base_pins():
    pins = [("clk", "INPUT", "SIGNAL", [("M4", (0, 7.968, 0.084, 7.992))])]
    for bit in range(24):
        low = round(1.2 + 0.48 * bit, 3)
        pins.append((f"reg_wdata[{bit}]", "INPUT", "SIGNAL", [("M4", (0, low, 0.084, round(low + 0.024, 3)))]))
    pins.append(("tree_tvalid", "OUTPUT", "SIGNAL", [("M5", (10.08, 15.036, 10.104, HEIGHT))]))
    pins.append(("VDD", "INOUT", "POWER", [("M9", (4, 0.6, 5.6, 14.4)), ("M9", (12, 0.6, 13.6, 14.4))]))
    pins.append(("VSS", "INOUT", "GROUND", [("M9", (8, 0.6, 9.6, 14.4)), ("M9", (16, 0.6, 17.6, 14.4))]))
    return pins


OBSTRUCTIONS = [("M1", (0, 0, WIDTH, 11.52)), ("M1", (0, 11.52, 16.8, HEIGHT)),
                ("M4", (0, 0, WIDTH, 11.52)), ("M4", (0, 11.52, 16.8, HEIGHT)),
                ("M9", (0, 0, WIDTH, HEIGHT))]


def lef_text(pins=None, size=(WIDTH, HEIGHT), obstructions=OBSTRUCTIONS, number="{:g}"):
    def coords(values):
        return " ".join(number.format(value) for value in values)

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             "MACRO kpse", "  FOREIGN kpse 0 0 ;", "  CLASS BLOCK ;", f"  SIZE {coords(size[:1])} BY {coords(size[1:])} ;"]
    for name, direction, use, shapes in base_pins() if pins is None else pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
        for layer, rect in shapes:
            lines += [f"      LAYER {layer} ;", f"        RECT  {coords(rect)} ;"]
        lines += ["    END", f"  END {name}"]
    lines.append("  OBS")
    for layer, rect in obstructions:
        lines += [f"    LAYER {layer} ;", f"     RECT  {coords(rect)} ;"]
    lines += ["  END", "END kpse", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def run(first, second):
    print(f"comparing {first.name} with {second.name}")
    result = subprocess.run([sys.executable, str(SCRIPT), str(first), str(second)],
                            cwd=ROOT, capture_output=True, text=True)
    print(result.stdout)
    return result


def compare_texts(tmp_path, second_text):
    first = tmp_path / "first.lef"
    first.write_text(lef_text())
    second = tmp_path / "second.lef"
    second.write_text(second_text)
    return run(first, second)


def fail_lines(result):
    return [line for line in result.stdout.splitlines() if line.startswith("FAIL")]


def replace_pin(name, shapes):
    return [(pin, direction, use, shapes if pin == name else old)
            for pin, direction, use, old in base_pins()]


def test_identical_pass(tmp_path):
    result = compare_texts(tmp_path, lef_text())
    assert result.returncode == 0
    assert "lef: 28 pins in each" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("lef compare: passed,")
    assert not fail_lines(result)


# Write every coordinate with three decimals and the pins in reverse order.
def test_format_and_pin_order_pass(tmp_path):
    text = lef_text(pins=base_pins()[::-1], number="{:.3f}")
    assert "RECT  0.000 7.968 0.084 7.992 ;" in text
    result = compare_texts(tmp_path, text)
    assert result.returncode == 0
    assert result.stdout.splitlines()[-1].startswith("lef compare: passed,")


def test_pin_moved_one_track(tmp_path):
    result = compare_texts(tmp_path, lef_text(pins=replace_pin("clk", [("M4", (0, 8.016, 0.084, 8.04))])))
    assert result.returncode == 1
    assert fail_lines(result) == ["FAIL pin clk M4: 0 7.968 0.084 7.992 in A, 0 8.016 0.084 8.04 in B"]
    assert result.stdout.splitlines()[-1] == "lef compare: FAIL, 1 difference"


def test_pin_on_another_layer(tmp_path):
    result = compare_texts(tmp_path, lef_text(pins=replace_pin("clk", [("M6", (0, 7.968, 0.084, 7.992))])))
    assert result.returncode == 1
    assert fail_lines(result) == ["FAIL pin clk M4: 0 7.968 0.084 7.992 only in A",
                                  "FAIL pin clk M6: 0 7.968 0.084 7.992 only in B"]


def test_pin_missing(tmp_path):
    pins = [pin for pin in base_pins() if pin[0] != "reg_wdata[7]"]
    result = compare_texts(tmp_path, lef_text(pins=pins))
    assert result.returncode == 1
    assert "lef: 28 pins in A, 27 in B" in result.stdout
    assert fail_lines(result) == ["FAIL pin reg_wdata[7]: only in A"]


def test_other_size(tmp_path):
    result = compare_texts(tmp_path, lef_text(size=(WIDTH + 0.216, HEIGHT)))
    assert result.returncode == 1
    assert fail_lines(result) == ["FAIL SIZE: 20.16 BY 15.12 in A, 20.376 BY 15.12 in B"]


# Shrink one M4 obstruction of the keep-out by one track.
def test_obstruction_changed(tmp_path):
    obstructions = list(OBSTRUCTIONS)
    obstructions[3] = ("M4", (0, 11.52, 16.752, HEIGHT))
    result = compare_texts(tmp_path, lef_text(obstructions=obstructions))
    assert result.returncode == 1
    assert fail_lines(result) == ["FAIL OBS M4: 0 11.52 16.8 15.12 in A, 0 11.52 16.752 15.12 in B"]


def test_unparsed_port_line(tmp_path):
    text = lef_text().replace("RECT  0 7.968 0.084 7.992 ;", "RECT  0 7.968 0.084 ;")
    result = compare_texts(tmp_path, text)
    assert result.returncode == 1
    assert re.search(r"^FAIL B .* line \d+: cannot parse 'RECT  0 7.968 0.084 ;' in PORT of pin clk$",
                     result.stdout, re.M)
    assert result.stdout.splitlines()[-1].startswith("lef compare: FAIL,")


def test_missing_file(tmp_path):
    first = tmp_path / "first.lef"
    first.write_text(lef_text())
    result = run(first, tmp_path / "absent.lef")
    assert result.returncode == 1
    assert "FAIL cannot read B" in result.stdout


# Move every data pin, which gives more differences than the report lists.
def test_long_report_is_cut(tmp_path):
    pins = [(name, direction, use, [(layer, (x1, round(y1 + TRACK, 3), x2, round(y2 + TRACK, 3)))
                                    for layer, (x1, y1, x2, y2) in shapes])
            if name.startswith("reg_wdata") else (name, direction, use, shapes)
            for name, direction, use, shapes in base_pins()]
    result = compare_texts(tmp_path, lef_text(pins=pins))
    assert result.returncode == 1
    assert len(fail_lines(result)) == 20
    assert "lef: 4 more differences not listed" in result.stdout
    assert result.stdout.splitlines()[-1] == "lef compare: FAIL, 24 differences"


# Move clk of the block's abstract up by one M4 track.
@pytest.mark.skipif(not BLOCK_LEF.exists(), reason=f"no abstract at {BLOCK_LEF}; the layout flow has not written it")
def test_block_abstract_pin_moved(tmp_path):
    text = BLOCK_LEF.read_text()
    block = re.search(r"^  PIN clk\n.*?^  END clk\n", text, re.S | re.M).group(0)

    def shift(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {x1:g} {y1 + TRACK:.3f} {x2:g} {y2 + TRACK:.3f} ;"

    moved = re.sub(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", shift, block)
    assert moved != block
    copy = tmp_path / "kpse.lef"
    copy.write_text(text.replace(block, moved))

    same = run(BLOCK_LEF, BLOCK_LEF)
    assert same.returncode == 0
    result = run(BLOCK_LEF, copy)
    assert result.returncode == 1
    failed = fail_lines(result)
    assert len(failed) == 1
    assert re.match(r"FAIL pin clk M4: .* in A, .* in B$", failed[0])
    assert result.stdout.splitlines()[-1] == "lef compare: FAIL, 1 difference"
