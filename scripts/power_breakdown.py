#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import collections
import json
import math
import re
import statistics
import sys
import tomllib
from pathlib import Path

TSV_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
REQUIRED_FIGURES = ("power_mw", "macro_power_mw")
GROUP_FIGURES = ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")

# Output pins of the ASAP7 cells, and the suffix of the SRAMs' output
# buses. Every other pin is an input.
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUT_SUFFIX = "_out"

# masters
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE_MASTER = re.compile(r"^ICG")
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")

# instance names that the flow and its repairs give
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
SCAN_BUFFER = re.compile(r"^scan_(hop|out)_buffer_")
SPARE = re.compile(r"^spare_")
TREE_NAME = re.compile(r"^(clkbuf_|sram_clock_buffer_)")

CLASSES = (
    ("sram", "SRAM", "SRAMs, without the added power"),
    ("flop", "flop", "flip-flops"),
    ("gate", "ICG", "clock gates"),
    ("tree", "tree", "clock tree buffers and inverters"),
    ("logic", "logic", "combinational logic, ties and repair buffers"),
    ("hold", "hold", "hold buffers"),
    ("port", "port", "port buffers"),
    ("scan", "scan", "scan chain buffers"),
    ("spare", "spare", "spare cells"),
    ("physical", "phys", "fill, tap and decap cells"),
)
TOP_CLASSES = ("tree", "port", "scan", "spare", "physical")

# A flip-flop's data toggles where its switching power exceeds the first
# share of its clock's cost. An idle one behind a clock gate counts as gated
# below the second share, and as running above it, where the gate stands
# open most of the time.
SWITCHING_SHARE = 0.01
RUNNING_SHARE = 0.5
BANDS = (
    ("running", "clock running, data idle"),
    ("gated", "gated and idle"),
    ("toggling", "data toggling"),
)


def fail(message):
    print(f"power breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power breakdown: {message}", file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "").strip()


def is_constant(net):
    return re.match(r"^\d*'", net) is not None


class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = collections.defaultdict(list)
        self.nets = collections.defaultdict(list)
        self.ports = {}

    def connect(self, inst, pin, net):
        self.pins[inst].append((pin, net))
        self.nets[net].append((inst, pin))


def read_verilog(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    module = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*)\bendmodule\b", text, re.S)
    if not module:
        fail(f"{path} holds no whole module")
    netlist = Netlist()
    statement_pattern = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)\s]*)\s*\)")
    for statement in module.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]

        # ports, bit by bit
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in match.group(5).split(","):
                name = plain(name)
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f"{name}[{bit}]"] = keyword
                else:
                    netlist.ports[name] = keyword
            continue
        if keyword in ("wire", "assign", "supply0", "supply1"):
            continue

        # instances
        match = statement_pattern.match(statement)
        if not match:
            fail(f"{path}: cannot read the statement '{statement[:80]}'")
        inst = plain(match.group(2))
        netlist.masters[inst] = match.group(1)
        for pin, net in pin_pattern.findall(match.group(3)):
            if net.startswith("{"):
                bits = re.findall(r"\\\S+|[^\s,{}]+", net)
                for position, bit in enumerate(bits):
                    if not is_constant(bit):
                        netlist.connect(inst, f"{pin}[{len(bits) - 1 - position}]", plain(bit))
            elif net.strip() and not is_constant(net):
                netlist.connect(inst, pin, plain(net))
    return netlist


def read_def(path):
    netlist = Netlist()
    section = None
    record = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            record += " " + line.strip()
            if not record.endswith(";"):
                continue
            fields = record.split()
            record = ""
            if fields[0] != "-":
                continue
            if section == "COMPONENTS":
                netlist.masters[plain(fields[1])] = fields[2]
            elif section == "PINS":
                direction = re.search(r"\+ DIRECTION (\w+)", " ".join(fields))
                netlist.ports[plain(fields[1])] = direction.group(1).lower() if direction else "input"
            else:
                # Take the connections alone: the wiring that follows the
                # first property holds coordinates in the same brackets.
                connections = " ".join(fields[2:]).split(" + ", 1)[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                    if inst != "PIN":
                        netlist.connect(plain(inst), pin, plain(fields[1]))
    if not netlist.masters:
        fail(f"{path} holds no components")
    return netlist


def is_output(master, pin, macros):
    if master in macros:
        return re.sub(r"\[\d+\]$", "", pin).endswith(MACRO_OUTPUT_SUFFIX)
    return pin in OUTPUT_PINS


def read_config(config_path, root):
    try:
        config = tomllib.loads(Path(config_path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the sign-off configuration {config_path}: {error}")
    parts = [config]
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        try:
            parts.append(tomllib.loads((root / name).read_text()))
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {name}, which the configuration includes: {error}")

    # SRAMs and the power that the limits add to each
    macros = {entry["name"] for entry in config.get("macro", [])}
    adders = collections.Counter()
    for part in parts:
        for master, value in part.get("power", {}).get("macro_mw", {}).items():
            adders[master] += float(value)
    return config, macros, adders


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    for name in REQUIRED_FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path} lacks the figure {name}")
    return figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    try:
        lines = path.read_text().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if lines[-1] != "":
        fail(f"{path} ends in the middle of a line")
    lines.pop()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in TSV_COLUMNS if column not in header]
    if missing:
        fail(f"{path} lacks the column {', '.join(missing)}")
    index = {column: header.index(column) for column in TSV_COLUMNS}

    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
        name = fields[index["instance"]]
        if name in rows:
            fail(f"{path} line {number} repeats the instance {name}")
        try:
            values = {column: float(fields[index[column]]) for column in TSV_COLUMNS[2:]}
        except ValueError:
            fail(f"{path} line {number} holds a figure that is not a number")
        if not all(math.isfinite(value) for value in values.values()):
            fail(f"{path} line {number} holds a figure that is not finite")
        parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
        if abs(parts - values["total_w"]) > 1e-6 * abs(values["total_w"]) + 1e-15:
            fail(f"{path} line {number}: internal, switching and leakage power do not add up to the total")
        rows[name] = {"cell": fields[index["cell"]], **values}
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def clock_path(netlist, net, drivers, masters):
    # Walk back from a clock pin through buffers and clock gates to the
    # port, and return the buffers, the first gate and the port.
    buffers = []
    gate = None
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            if netlist.ports.get(net) == "input":
                return buffers, gate, net
            raise ValueError(f"the net {net} has no driver")
        inst, pin = driver
        master = masters[inst]
        if GATE_MASTER.match(master) and pin == "GCLK":
            gate = gate or inst
            inputs = [other for name, other in netlist.pins[inst] if name == "CLK"]
        elif BUFFER_MASTER.match(master):
            buffers.append(inst)
            inputs = [other for name, other in netlist.pins[inst] if name not in OUTPUT_PINS]
        else:
            raise ValueError(f"{inst} ({master}) drives the net {net}")
        if len(inputs) != 1:
            raise ValueError(f"{inst} ({master}) has {len(inputs)} inputs")
        net = inputs[0]
    raise ValueError(f"the net {net} lies more than 64 cells from a port")


def assign_units(names, neighbours, units):
    # Place each cell by a vote of its neighbours' units, and only after
    # every neighbour that waits for a unit of its own.
    waiting = set(names)
    pending = dict.fromkeys(names, 0)
    followers = collections.defaultdict(list)
    for name in names:
        for other in neighbours[name]:
            if other in waiting:
                pending[name] += 1
                followers[other].append(name)
    ready = collections.deque(name for name in names if pending[name] == 0)
    placed = 0
    while ready:
        name = ready.popleft()
        votes = collections.Counter(units[other] for other in neighbours[name]
                                    if units.get(other, "top") != "top")
        if votes:
            units[name] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
            placed += 1
        for other in followers[name]:
            pending[other] -= 1
            if pending[other] == 0:
                ready.append(other)
    return placed


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit, class and flip-flop band.")
    parser.add_argument("signoff", help="sign-off output folder with report.json and power/instances.tsv")
    parser.add_argument("--config", required=True, help="sign-off configuration of the grade")
    parser.add_argument("--root", default=".", help="project root, to which the configuration's paths are relative")
    parser.add_argument("--netlist", help="final netlist (.v) or DEF (.def) to trace the clock nets in")
    parser.add_argument("--out", help="file to write the breakdown to, besides the standard output")
    args = parser.parse_args()
    folder = Path(args.signoff)
    root = Path(args.root)
    config, macros, adders = read_config(args.config, root)

    # read the run's figures and instances
    progress(f"reading {folder / 'report.json'}")
    figures = read_report(folder)
    progress(f"reading {folder / 'power' / 'instances.tsv'}")
    rows = read_instances(folder)

    # Read the netlist that the run exported. Without it, the layout that
    # the configuration names must be the one that was signed off.
    if args.netlist:
        netlist_path = Path(args.netlist)
    elif (folder / "layout" / "final.v").exists():
        netlist_path = folder / "layout" / "final.v"
    elif "def" in config.get("files", {}):
        netlist_path = root / config["files"]["def"]
    else:
        fail(f"{folder / 'layout' / 'final.v'} is missing and the configuration names no DEF")
    if not netlist_path.exists():
        fail(f"the netlist {netlist_path} is missing")
    progress(f"reading {netlist_path}")
    netlist = (read_def if netlist_path.suffix == ".def" else read_verilog)(netlist_path)

    # match the instances to the netlist
    absent = [name for name in netlist.masters if name not in rows]
    if absent:
        fail(f"instances.tsv lists {len(rows)} instances and lacks {len(absent)} of the "
             f"{len(netlist.masters)} in {netlist_path}, such as {absent[0]}")
    for name, master in netlist.masters.items():
        if rows[name]["cell"] != master:
            fail(f"{name} is a {rows[name]['cell']} in instances.tsv and a {master} in {netlist_path}")
    for name, row in rows.items():
        if name not in netlist.masters and not PHYSICAL_MASTER.match(row["cell"]):
            fail(f"instances.tsv lists {name} ({row['cell']}), which {netlist_path} lacks")
    masters = {name: row["cell"] for name, row in rows.items()}

    # find each net's driver
    drivers = {}
    for net, pins in netlist.nets.items():
        for inst, pin in pins:
            if is_output(masters[inst], pin, macros):
                drivers[net] = (inst, pin)

    # trace the clock pins of flip-flops, gates and SRAMs
    progress("tracing the clock nets")
    clock_of = {}
    tree = set()
    for inst, pins in netlist.pins.items():
        master = masters[inst]
        for pin, net in pins:
            if master in macros:
                if not pin.lower().endswith("clk"):
                    continue
            elif pin != "CLK" or not (FLOP_MASTER.match(master) or GATE_MASTER.match(master)):
                continue
            try:
                buffers, gate, port = clock_path(netlist, net, drivers, masters)
            except ValueError as error:
                fail(f"the clock pin {inst}/{pin} traces to no clock port: {error}")
            tree.update(buffers)
            if FLOP_MASTER.match(master):
                clock_of[inst] = (gate, port)

    # sort the instances into classes
    def class_of(name, master):
        if master in macros:
            return "sram"
        if PHYSICAL_MASTER.match(master):
            return "physical"
        if SPARE.match(name):
            return "spare"
        if name in tree:
            return "tree"
        if GATE_MASTER.match(master):
            return "gate"
        if FLOP_MASTER.match(master):
            return "flop"
        if HOLD_BUFFER.match(name):
            return "hold"
        if PORT_BUFFER.match(name):
            return "port"
        if SCAN_BUFFER.match(name):
            return "scan"
        return "logic"

    classes = {name: class_of(name, master) for name, master in masters.items()}

    # Place each instance in a unit: by the first part of a hierarchical
    # name, else by the units that it drives, else by those that drive it.
    # Synthesis flattens the logic and names it by number alone.
    progress("placing the flattened logic in units")
    units = {}
    traced = []
    for name in rows:
        if classes[name] in TOP_CLASSES:
            units[name] = "top"
        elif "." in name.lstrip("."):
            units[name] = name.lstrip(".").split(".", 1)[0]
        else:
            traced.append(name)
    loads = {}
    sources = {}
    for name in traced:
        pins = netlist.pins.get(name, [])
        outputs = [net for pin, net in pins if is_output(masters[name], pin, macros)]
        inputs = [net for pin, net in pins if not is_output(masters[name], pin, macros)]
        loads[name] = {inst for net in outputs for inst, pin in netlist.nets[net] if inst != name}
        sources[name] = {drivers[net][0] for net in inputs if net in drivers}
    by_loads = assign_units(traced, loads, units)
    by_sources = assign_units([name for name in traced if name not in units], sources, units)
    for name in traced:
        units.setdefault(name, "top")

    # derive each clock's cost from its idle flip-flops on the free-running tree
    flops = [name for name in rows if classes[name] == "flop"]
    unclocked = [name for name in flops if name not in clock_of]
    if unclocked:
        fail(f"{len(unclocked)} flip-flops have no clock pin in {netlist_path}, such as {unclocked[0]}")
    clock_cost = {}
    for port in sorted({clock_of[name][1] for name in flops}):
        idle = [rows[name]["total_w"] for name in flops
                if clock_of[name] == (None, port) and rows[name]["switching_w"] == 0.0]
        if not idle:
            fail(f"no flip-flop on the free-running tree of {port} is idle, so the clock's cost is unknown")
        clock_cost[port] = (statistics.median(idle), len(idle))

    # split the flip-flops into bands
    bands = {}
    for name in flops:
        gate, port = clock_of[name]
        cost = clock_cost[port][0]
        if rows[name]["switching_w"] > SWITCHING_SHARE * cost:
            bands[name] = "toggling"
        elif gate and rows[name]["total_w"] < RUNNING_SHARE * cost:
            bands[name] = "gated"
        else:
            bands[name] = "running"

    # write the breakdown
    facts = dict(folder=folder, adders=adders, tree=tree, traced=len(traced), by_loads=by_loads,
                 by_sources=by_sources, clock_cost=clock_cost, clock_of=clock_of)
    text = render(figures, rows, classes, units, bands, facts)
    print(text, end="")
    if args.out:
        try:
            Path(args.out).write_text(text)
        except OSError as error:
            fail(f"cannot write {args.out}: {error}")
        progress(f"wrote {args.out}")


def render(figures, rows, classes, units, bands, facts):
    lines = []

    def table(header, body, first=14, width=9):
        for row in [header] + body:
            lines.append(f"{row[0]:<{first}}" + "".join(f"{cell:>{width}}" for cell in row[1:]))
        lines.append("")

    def mw(names):
        return sum(rows[name]["total_w"] for name in names) * 1e3

    def unit_order(names):
        return sorted({units[name] for name in names}, key=lambda unit: (unit == "top", unit))

    # totals
    srams = [name for name in rows if classes[name] == "sram"]
    sram_count = collections.Counter(rows[name]["cell"] for name in srams)
    added = sum(facts["adders"][master] * count for master, count in sram_count.items())
    total = mw(rows)
    sram = mw(srams)
    lines += [f"Power breakdown of {facts['folder']}", "", "Totals (mW)"]
    table(["", "report", "table", "added", "difference"],
          [["all", f"{figures['power_mw']:.3f}", f"{total:.3f}", f"{added:.3f}",
            f"{figures['power_mw'] - total - added:+.3f}"],
           ["SRAMs", f"{figures['macro_power_mw']:.3f}", f"{sram:.3f}", f"{added:.3f}",
            f"{figures['macro_power_mw'] - sram - added:+.3f}"],
           ["cells", f"{figures['power_mw'] - figures['macro_power_mw']:.3f}", f"{total - sram:.3f}", "",
            f"{figures['power_mw'] - figures['macro_power_mw'] - total + sram:+.3f}"]],
          width=11)
    lines.append("The report adds the limits' power at full access to each SRAM, which the instance table")
    lines.append("leaves out: " + ", ".join(f"{count} {master} at {facts['adders'][master]:.2f} mW"
                                         for master, count in sorted(sram_count.items())) + ".")
    offset = figures["power_mw"] - total - added
    if abs(offset) <= 0.0005 * figures["power_mw"]:
        lines.append("With it, the table's sum matches power_mw.")
    else:
        lines.append(f"Even with it, the table's sum misses power_mw by {offset:+.3f} mW.")
    lines.append("")

    # the report's groups against the table's
    sums = {f"{part}_power_mw": sum(row[f"{part}_w"] for row in rows.values()) * 1e3
            for part in ("internal", "switching", "leakage")}
    for group in ("clock", "sequential", "combinational", "macro", "pad"):
        sums[f"{group}_power_mw"] = 0.0
    for name, row in rows.items():
        if classes[name] in ("tree", "gate"):
            group = "clock"
        elif FLOP_MASTER.match(row["cell"]):
            group = "sequential"
        elif classes[name] == "sram":
            group = "macro"
        else:
            group = "combinational"
        sums[f"{group}_power_mw"] += row["total_w"] * 1e3
    sums["macro_power_mw"] += added
    body = [[figure, f"{figures[figure]:.3f}", f"{sums[figure]:.3f}", f"{figures[figure] - sums[figure]:+.3f}"]
            for figure in GROUP_FIGURES if figure in figures]
    body += [[figure, f"{figures[figure]:.3f}", "", ""] for figure in sorted(figures)
             if figure not in GROUP_FIGURES and figure != "power_mw" and isinstance(figures[figure], (int, float))]
    table(["report figure", "report", "table", "difference"], body, first=24, width=11)
    lines.append("In the table, the clock group holds the clock tree and the clock gates that drive it, the")
    lines.append("sequential group every flip-flop, spares included, and the macro group the SRAMs with the")
    lines.append("added power.")
    lines.append("")

    # units by class
    power = collections.defaultdict(float)
    count = collections.Counter()
    for name, row in rows.items():
        power[units[name], classes[name]] += row["total_w"] * 1e3
        count[units[name], classes[name]] += 1
    header = ["unit"] + [short for key, short, text in CLASSES] + ["total"]
    for title, values, form in (("Power by unit and class (mW)", power, "{:.3f}"),
                                ("Instances by unit and class", count, "{:d}")):
        body = []
        for unit in unit_order(rows) + ["all"]:
            chosen = unit_order(rows) if unit == "all" else [unit]
            cells = [sum(values[one, key] for one in chosen) for key, short, text in CLASSES]
            body.append([unit] + [form.format(cell) for cell in cells] + [form.format(sum(cells))])
        lines.append(title)
        table(header, body)
    for key, short, text in CLASSES:
        lines.append(f"  {short:<7}{text}")
    lines.append("")
    named = {name for name in rows if TREE_NAME.match(name)}
    lines.append(f"The clock tree holds the {len(facts['tree'])} buffers and inverters between a clock pin and its "
                 "port or gate;")
    if named == facts["tree"]:
        lines.append("each carries a name of the tree builder or the SRAM clock step, and no other cell does.")
    else:
        lines.append(f"{len(facts['tree'] - named)} of them carry another name, and {len(named - facts['tree'])} "
                     "cells with a tree name lie on no clock path.")
    lines.append(f"Of the {facts['traced']} cells with no unit in their names, {facts['by_loads']} are placed by "
                 f"the units of their loads,")
    lines.append(f"{facts['by_sources']} by those of their drivers, and "
                 f"{facts['traced'] - facts['by_loads'] - facts['by_sources']} stand under top.")
    lines.append("")

    # flip-flops by band
    clock_of = facts["clock_of"]
    header = ["unit"]
    for key, label in BANDS:
        header += [f"{key} n", f"{key} mW"]
    header += ["total n", "total mW"]
    body = []
    for unit in unit_order(bands) + ["all"]:
        chosen = [name for name in bands if unit in ("all", units[name])]
        cells = []
        for key, label in BANDS:
            members = [name for name in chosen if bands[name] == key]
            cells += [f"{len(members)}", f"{mw(members):.3f}"]
        body.append([unit] + cells + [f"{len(chosen)}", f"{mw(chosen):.3f}"])
    lines.append("Flip-flops by band")
    table(header, body, width=12)
    gated = [name for name in bands if clock_of[name][0]]
    open_gates = sum(1 for name in gated if bands[name] == "running")
    lines.append(f"{len(gated)} of the {len(bands)} flip-flops are clocked through a clock gate, and the others "
                 "from a port through")
    lines.append(f"buffers alone. {open_gates} idle flip-flops behind a gate count as running, their gate being "
                 "open most of the time.")
    lines.append("A clock's cost is the median power of its idle flip-flops on the free-running tree. Data")
    lines.append(f"toggles where the switching power exceeds {SWITCHING_SHARE:.0%} of the clock's cost, and an "
                 f"idle flip-flop behind")
    lines.append(f"a gate counts as gated below {RUNNING_SHARE:.0%} of it.")
    lines.append("")
    table(["clock", "idle free", "cost uW", "toggle nW", "gated uW"],
          [[port, f"{idle}", f"{cost * 1e6:.3f}", f"{SWITCHING_SHARE * cost * 1e9:.2f}",
            f"{RUNNING_SHARE * cost * 1e6:.3f}"] for port, (cost, idle) in sorted(facts["clock_cost"].items())],
          first=10, width=11)
    lines.append("Flip-flop power by clock and band (uW)")
    lines.append(f"{'clock':<10}{'band':<26}" + "".join(f"{cell:>9}" for cell in ("count", "least", "median", "most")))
    for port in sorted(facts["clock_cost"]):
        for key, label in BANDS:
            values = sorted(rows[name]["total_w"] * 1e6 for name in bands
                            if bands[name] == key and clock_of[name][1] == port)
            cells = [f"{len(values)}"]
            if values:
                cells += [f"{values[0]:.3f}", f"{statistics.median(values):.3f}", f"{values[-1]:.3f}"]
            lines.append(f"{port:<10}{label:<26}" + "".join(f"{cell:>9}" for cell in cells))
    lines.append("")
    return "\n".join(lines)


if __name__ == "__main__":
    main()
