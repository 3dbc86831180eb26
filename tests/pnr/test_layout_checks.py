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
sys.path.insert(0, str(ROOT / "scripts"))
import defread  # noqa: E402

# the configuration that make names, or the 1.0 GHz grade's
SETTINGS = defread.read_settings(ROOT / "flow" / "settings.tcl", os.environ)


@pytest.fixture(scope="module")
def placed():
    path = RUN / "8_detail.def"
    assert path.exists(), f"{path} is missing: run 'make place' first"
    return path.read_text()


def run(script, *args, environment=None):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, args)],
                            cwd=ROOT, capture_output=True, text=True, env=environment)
    print(result.stdout, result.stderr)
    return result


def check_placed(environment=None):
    return run("check_floorplan.py", RUN / "8_detail.def", "--floorplan", RUN / "3_taps.def", environment=environment)


def changed_settings(tmp_path, name, value):
    """The environment of a copy of the configuration's own settings with one value changed."""
    grade = os.environ.get("PNR_GRADE_SETTINGS", "")
    text = (ROOT / grade).read_text() if grade else ""
    line = f"set {name} {value}"
    text, count = re.subn(rf"^set {name} .*$", line, text, flags=re.M)
    if not count:
        text += line + "\n"
    path = tmp_path / "grade.tcl"
    path.write_text(text)
    print(f"settings of {grade or 'flow/settings.tcl'} with '{line}' in {path}")
    return dict(os.environ, PNR_GRADE_SETTINGS=str(path))


def move_component(text, name, dx=0, orient=None, to=None):
    pattern = re.compile(r"^(\s+- " + re.escape(name) + r" \S+ \+ \w+ \( )(\d+) (\d+)( \) )(\w+)( ;)$", re.M)
    match = pattern.search(text)
    assert match, f"{name} is not in the DEF"
    x, y = to if to else (int(match.group(2)) + dx, int(match.group(3)))
    replacement = f"{match.group(1)}{x} {y}{match.group(4)}{orient or match.group(5)}{match.group(6)}"
    return text[:match.start()] + replacement + text[match.end():]


def place_pin(text, name, shape, x, y):
    pattern = re.compile(r"^(    - " + re.escape(name) + r" \+ NET .*\n\s+\+ PORT\n\s+\+ LAYER )(.*?)"
                         r"(\n\s+\+ FIXED \( )(-?\d+) (-?\d+)( \) )", re.M)
    match = pattern.search(text)
    assert match, f"pin {name} is not in the DEF"
    replacement = f"{match.group(1)}{shape or match.group(2)}{match.group(3)}{x} {y}{match.group(6)}"
    return text[:match.start()] + replacement + text[match.end():]


def pin_place(text, name):
    match = re.search(r"^    - " + re.escape(name) + r" \+ NET .*\n\s+\+ PORT\n\s+\+ LAYER .*\n"
                      r"\s+\+ FIXED \( (-?\d+) (-?\d+) \)", text, re.M)
    assert match, f"pin {name} is not in the DEF"
    return int(match.group(1)), int(match.group(2))


def die_area(text):
    return [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]


def pin_group(port):
    """Edge and ports of the pin file's group that holds a port."""
    named = os.environ.get("PNR_PIN_FILE", "")
    assert named in ("", SETTINGS["pin_file"]), f"make names {named}, the settings {SETTINGS['pin_file']}"
    for edge, _, _, ports in defread.read_pin_order(ROOT / SETTINGS["pin_file"]):
        if port in ports:
            return edge, ports
    raise AssertionError(f"{port} is not in {SETTINGS['pin_file']}")


def test_floorplan_passes_on_stitched_layout(placed):
    result = check_placed()
    assert result.returncode == 0
    chains = SETTINGS["scan_chains"]
    assert re.search(rf"^PASS scan_chains: {chains} of {chains} chains, (\d+) of \1 scan flops", result.stdout, re.M)
    assert "PASS aspect_ratio" in result.stdout


def test_floorplan_fails_unstitched():
    path = RUN / "5_slices.def"
    assert path.exists(), f"{path} is missing: run 'make place' first"
    result = run("check_floorplan.py", path, "--floorplan", RUN / "3_taps.def")
    assert result.returncode == 1
    assert "FAIL scan_chains: not stitched (0 of 9 chains" in result.stdout
    # Stage 5 holds no spare cells yet, so its utilization may fail beside the chains
    assert re.search(r"^floorplan check failed: (\S+ )*scan_chains( |$)", result.stdout, re.M)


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
    die = die_area(placed)
    wrong = move_component(wrong, cell, to=(die[2] - 8100, die[3] - 8100))
    _, clk_y = pin_place(placed, "clk")
    wrong = place_pin(wrong, "clk", None, (die[0] + die[2]) // 2, clk_y)
    path = tmp_path / "wrong.def"
    path.write_text(wrong)
    result = run("check_floorplan.py", path, "--floorplan", RUN / "3_taps.def")
    assert result.returncode == 1
    assert "FAIL macro_orientation fakeram_256x128" in result.stdout
    assert "FAIL keepout_cells" in result.stdout
    assert "FAIL pin_sides" in result.stdout


def test_floorplan_fails_on_wrong_setting(placed, tmp_path):
    result = check_placed(changed_settings(tmp_path, "core_aspect", 1.8))
    assert result.returncode == 1
    assert re.search(r"^FAIL aspect_ratio: .*\(target 1\.8 \+/- 0\.05\)$", result.stdout, re.M)


# A core_aspect under 1 is held as height over width: 0.5 asks for 2.0.
def test_floorplan_fails_on_wrong_tall_setting(placed, tmp_path):
    result = check_placed(changed_settings(tmp_path, "core_aspect", 0.5))
    assert result.returncode == 1
    assert re.search(r"^FAIL aspect_ratio: .* height over width [\d.]+ \(target 2\.000 \+/- 0\.05\)$",
                     result.stdout, re.M)


# Read the outline with the other outline's settings: the tall derivative's
# for a wide core, the 1.0 GHz grade's for a tall one.
def test_floorplan_fails_on_other_outline(placed):
    other = "" if float(SETTINGS["core_aspect"]) < 1 else "flow/grade_kpse_tall.tcl"
    print(f"reading {RUN} with {other or 'flow/settings.tcl alone'}")
    result = check_placed(dict(os.environ, PNR_GRADE_SETTINGS=other))
    assert result.returncode == 1
    assert "FAIL aspect_ratio" in result.stdout


def test_settings_fail_on_missing_grade_file():
    print("reading flow/settings.tcl with PNR_GRADE_SETTINGS=flow/absent.tcl")
    with pytest.raises(FileNotFoundError, match="PNR_GRADE_SETTINGS names flow/absent.tcl"):
        defread.read_settings(ROOT / "flow" / "settings.tcl", {"PNR_GRADE_SETTINGS": "flow/absent.tcl"})


# Move one residual pin off its listed edge, to the south edge, or to the
# north edge where the residual pins are listed on the south.
def test_floorplan_fails_on_pin_off_its_edge(placed, tmp_path):
    edge, ports = pin_group("res_valid")
    port = ports[len(ports) // 2]
    die = die_area(placed)
    target = "north" if edge == "south" else "south"
    y = die[3] - 42 if target == "north" else die[1] + 42
    print(f"moving {port} from the {edge} edge to the {target} edge")
    path = tmp_path / "pin_side.def"
    path.write_text(place_pin(placed, port, "M5 ( -12 -42 ) ( 12 42 )", (die[0] + die[2]) // 2, y))
    result = run("check_floorplan.py", path, "--floorplan", RUN / "3_taps.def")
    assert result.returncode == 1
    assert f"FAIL pin_sides: 1 on another edge, 0 beside the keep-out, such as {port} ({target}, listed {edge})" \
        in result.stdout
    assert "PASS pin_order" in result.stdout


def test_floorplan_fails_on_swapped_pins(placed, tmp_path):
    _, ports = pin_group("req_valid")
    first, second = ports[:2]
    first_x, first_y = pin_place(placed, first)
    second_x, second_y = pin_place(placed, second)
    print(f"swapping {first} and {second}")
    wrong = place_pin(placed, first, None, second_x, second_y)
    wrong = place_pin(wrong, second, None, first_x, first_y)
    path = tmp_path / "pin_order.def"
    path.write_text(wrong)
    result = run("check_floorplan.py", path, "--floorplan", RUN / "3_taps.def")
    assert result.returncode == 1
    assert f"FAIL pin_order: 1 out of order, such as {second}" in result.stdout
    assert "PASS pin_sides" in result.stdout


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
