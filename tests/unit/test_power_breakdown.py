# Power breakdown script

import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "power_breakdown.py"

CONFIG = """\
include = "signoff/small.limits.toml"

[files]
def = "build/pnr/final.def"

[[macro]]
name = "fakeram_8x2"
model = ["sim/fakeram_8x2.v"]
"""

LIMITS = """\
kind = "block"

[power]
macro_mw.fakeram_8x2 = 2.0
"""

NETLIST = """\
module small (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clknet_0_clk;
 wire gated;
 wire gated_leaf;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_L \\u_core.u_gate  (.CLK(clknet_0_clk),
    .ENA(enable),
    .SE(low),
    .GCLK(gated));
 BUFx4_ASAP7_75t_L clkbuf_leaf_0__gated (.A(gated),
    .Y(gated_leaf));
 SDFHx1_ASAP7_75t_L \\u_core.idle_q[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(d_buffered),
    .SE(low),
    .SI(low),
    .QN(idle_n));
 SDFHx1_ASAP7_75t_L \\u_core.busy_q$_DFF_P_  (.CLK(clknet_0_clk),
    .D(busy_d),
    .SE(low),
    .SI(low),
    .QN(busy_n));
 SDFHx1_ASAP7_75t_L \\u_core.held_q$_DFFE_PP_  (.CLK(gated_leaf),
    .D(busy_n),
    .SE(low),
    .SI(low),
    .QN(held_n));
 NAND2x1_ASAP7_75t_R _001_ (.A(idle_n),
    .B(busy_n),
    .Y(busy_d));
 INVx1_ASAP7_75t_R _002_ (.A(idle_n),
    .Y(enable));
 TIELOx1_ASAP7_75t_R \\u_core.tie_0  (.L(low));
 BUFx2_ASAP7_75t_R input1 (.A(d),
    .Y(d_buffered));
 BUFx2_ASAP7_75t_R output2 (.A(held_n),
    .Y(q));
 fakeram_8x2 \\u_mem.u_bank  (.clk(clknet_0_clk),
    .addr_in({low,
    d_buffered}),
    .rd_out({bit_1,
    bit_0}));
 INVx1_ASAP7_75t_L spare_c00_inv_0 (.A(low));
endmodule
"""

# instance, cell and internal, switching and leakage power in uW
INSTANCES = [
    ("FILLER_0_1", "FILLERxp5_ASAP7_75t_R", 0.0, 0.0, 0.0),
    ("clkbuf_0_clk", "BUFx4_ASAP7_75t_L", 4.0, 6.0, 0.01),
    ("u_core.u_gate", "ICGx1_ASAP7_75t_L", 0.8, 0.3, 0.01),
    ("clkbuf_leaf_0__gated", "BUFx4_ASAP7_75t_L", 0.2, 0.1, 0.01),
    ("u_core.idle_q[0]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 1.2, 0.0, 0.05),
    ("u_core.busy_q$_DFF_P_", "SDFHx1_ASAP7_75t_L", 1.6, 0.4, 0.05),
    ("u_core.held_q$_DFFE_PP_", "SDFHx1_ASAP7_75t_L", 0.05, 0.0, 0.05),
    ("_001_", "NAND2x1_ASAP7_75t_R", 0.3, 0.2, 0.01),
    ("_002_", "INVx1_ASAP7_75t_R", 0.0, 0.0, 0.01),
    ("u_core.tie_0", "TIELOx1_ASAP7_75t_R", 0.0, 0.0, 0.01),
    ("input1", "BUFx2_ASAP7_75t_R", 0.1, 0.1, 0.01),
    ("output2", "BUFx2_ASAP7_75t_R", 0.0, 0.0, 0.01),
    ("u_mem.u_bank", "fakeram_8x2", 500.0, 0.0, 10.0),
    ("spare_c00_inv_0", "INVx1_ASAP7_75t_L", 0.0, 0.0, 0.01),
]


def make_run(root):
    (root / "signoff").mkdir(parents=True)
    (root / "signoff" / "small.toml").write_text(CONFIG)
    (root / "signoff" / "small.limits.toml").write_text(LIMITS)
    run = root / "run"
    (run / "power").mkdir(parents=True)
    (run / "layout").mkdir()
    (run / "layout" / "final.v").write_text(NETLIST)

    # table and report figures in watts and milliwatts
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    total = 0.0
    for name, cell, internal, switching, leakage in INSTANCES:
        watts = [value * 1e-6 for value in (internal, switching, leakage)]
        lines.append("\t".join([name, cell] + [repr(value) for value in watts + [sum(watts)]]))
        total += sum(watts)
    (run / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    figures = {"power_mw": total * 1e3 + 2.0, "macro_power_mw": 0.51 + 2.0, "workload_ns": 1000.0}
    (run / "report.json").write_text(json.dumps({"verdict": "PARTIAL", "figures": figures}))
    return run


def breakdown(root, run):
    result = subprocess.run([sys.executable, str(SCRIPT), str(run), "--config", "signoff/small.toml"],
                            cwd=root, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    print(result.stderr)
    return result


def row(text, first):
    return next(line.split() for line in text.splitlines() if line.split()[:1] == [first])


def test_small_run(tmp_path):
    run = make_run(tmp_path)
    result = breakdown(tmp_path, run)
    assert result.returncode == 0
    assert "With it, the table's sum matches power_mw." in result.stdout

    # classes and units
    text = result.stdout.split("Instances by unit and class")[1]
    assert row(text, "u_core") == ["u_core", "0", "3", "1", "0", "3", "0", "0", "0", "0", "0", "7"]
    assert row(text, "top") == ["top", "0", "0", "0", "2", "0", "0", "2", "0", "1", "1", "6"]

    # one flip-flop in each band
    text = result.stdout.split("Flip-flops by band")[1]
    assert row(text, "all")[1:7:2] == ["1", "1", "1"]


@pytest.mark.parametrize("spoil", ["cut inside a line", "cut at a line end", "figure dropped"])
def test_spoiled_run_fails(tmp_path, spoil):
    run = make_run(tmp_path)
    table = run / "power" / "instances.tsv"
    text = table.read_text()
    if spoil == "cut inside a line":
        table.write_text(text[:len(text) * 2 // 3])
    elif spoil == "cut at a line end":
        table.write_text("".join(text.splitlines(keepends=True)[:-3]))
    else:
        report = json.loads((run / "report.json").read_text())
        del report["figures"]["macro_power_mw"]
        (run / "report.json").write_text(json.dumps(report))
    result = breakdown(tmp_path, run)
    assert result.returncode != 0
    assert "power breakdown: FAIL:" in result.stderr
