"""Speed grade configurations"""

import json
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# the lines of the 1.2 GHz grade's configuration that may differ, as pairs
GRADE_LINES = {
    'include = "signoff/kpse.limits.toml"': 'include = "signoff/kpse_1200.limits.toml"',
    'design = "design.json"': 'design = "designs/kpse_1200.json"',
    'synth = "build/synth/kpse.v"': 'synth = "build/kpse_1200/synth/kpse.v"',
    'def = "build/pnr/final.def"': 'def = "build/kpse_1200/pnr/final.def"',
    'gds = "build/pnr/final.gds"': 'gds = "build/kpse_1200/pnr/final.gds"',
    'sdc = ["constraints/kpse_func.sdc"]': 'sdc = ["constraints/kpse_1200_func.sdc"]',
    'build = "make -o build/synth/kpse.v place"':
        'build = "make GRADE=kpse_1200 -o build/kpse_1200/synth/kpse.v place"',
    'needs = ["build/synth/kpse.v"]': 'needs = ["build/kpse_1200/synth/kpse.v"]',
    'command = "make -o build/synth/kpse.v check-floorplan"':
        'command = "make GRADE=kpse_1200 -o build/kpse_1200/synth/kpse.v check-floorplan"',
}

# the lines of the tall derivative's configuration that may differ
TALL_LINES = {
    'include = "signoff/kpse.limits.toml"': 'include = "signoff/kpse_tall.limits.toml"',
    'synth = "build/synth/kpse.v"': 'synth = "build/kpse_tall/synth/kpse.v"',
    'def = "build/pnr/final.def"': 'def = "build/kpse_tall/pnr/final.def"',
    'gds = "build/pnr/final.gds"': 'gds = "build/kpse_tall/pnr/final.gds"',
    'build = "make -o build/synth/kpse.v place"':
        'build = "make GRADE=kpse_tall -o build/kpse_tall/synth/kpse.v place"',
    'needs = ["build/synth/kpse.v"]': 'needs = ["build/kpse_tall/synth/kpse.v"]',
    'command = "make -o build/synth/kpse.v check-floorplan"':
        'command = "make GRADE=kpse_tall -o build/kpse_tall/synth/kpse.v check-floorplan"',
}


def settings(path):
    return [line for line in (ROOT / path).read_text().splitlines() if line and not line.startswith("#")]


def compare_configurations(name, lines):
    base = settings("signoff/kpse.toml")
    grade = settings(f"signoff/{name}.toml")
    print(f"signoff/{name}.toml against signoff/kpse.toml, {len(lines)} lines may differ")
    assert len(base) == len(grade)
    for line, other in zip(base, grade):
        assert other == lines.get(line, line), f"{line!r} against {other!r}"


def test_configurations_differ_only_by_grade():
    compare_configurations("kpse_1200", GRADE_LINES)


def test_tall_configuration_differs_only_by_build():
    compare_configurations("kpse_tall", TALL_LINES)


# Each line of the derivative's layout settings must be a plain set of a
# single word or braced list, because the project's checks read it without
# Tcl, and must name a setting of the 1.0 GHz grade, so that a misspelt name
# cannot pass unused.
def test_tall_settings_are_plain():
    known = set()
    for path in ("flow/settings.tcl", "flow/route_settings.tcl"):
        known.update(re.findall(r"^\s*set (\w+) ", (ROOT / path).read_text(), re.M))
    lines = settings("flow/grade_kpse_tall.tcl")
    print(f"flow/grade_kpse_tall.tcl: {len(lines)} lines")
    assert lines
    for line in lines:
        match = re.fullmatch(r"set (\w+) (\{[^{}\[\]$;]*\}|[^\s{}\[\]$;\"]+)", line)
        assert match, f"not a plain set line: {line!r}"
        assert match.group(1) in known, f"{match.group(1)} is not a setting of flow/settings.tcl"


def test_design_files_differ_only_by_clock():
    base = json.loads((ROOT / "design.json").read_text())
    grade = json.loads((ROOT / "designs/kpse_1200.json").read_text())
    main = [clock for clock in grade["clocks"] if clock["port"] == "clk"][0]
    assert main["period_ns"] == main["target_ns"] == 0.833
    assert grade["flow"]["sdc"] == ["constraints/kpse_1200_func.sdc"]
    for key in base:
        if key not in ("clocks", "flow"):
            assert grade[key] == base[key], key
    assert [clock for clock in grade["clocks"] if clock["port"] != "clk"] == \
        [clock for clock in base["clocks"] if clock["port"] != "clk"]


def test_grade_constraints_set_only_the_period():
    for mode in ("func", "flow", "views"):
        base = settings(f"constraints/kpse_{mode}.sdc")
        grade = settings(f"constraints/kpse_1200_{mode}.sdc")
        assert base == ["set clk_period 1000", "set reg_clk_period 5000", f"source constraints/kpse_{mode}_body.sdc"]
        assert grade == ["set clk_period 833", "set reg_clk_period 5000", f"source constraints/kpse_{mode}_body.sdc"]
