"""Split the flow's slack differences from sign-off's by path part"""

import argparse
import re
import statistics
import sys

LINE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v]\s+)?(.*)$")
PIN = re.compile(r"^(\S+)/(\S+) \(")
PARTS = ("launch_clock", "external", "data_cell", "data_wire", "capture_clock",
         "crpr", "uncertainty", "library", "slack")


def parse(path):
    """Ends of one report: {(side, pin): parts}"""
    ends = {}
    text = open(path).read()
    for block in text.split("Startpoint: ")[1:]:
        side_match = re.search(r"^Path Type: (max|min)", block, re.M)
        if not side_match:
            raise ValueError(f"{path}: a path without its type")
        side = side_match.group(1)
        parts = dict.fromkeys(PARTS, 0.0)
        section = "launch"
        previous = None
        end_pin = None
        last_pin = None
        seen_slack = False
        for line in block.splitlines():
            stripped = line.strip()
            if stripped.endswith("slack (MET)") or stripped.endswith("slack (VIOLATED)"):
                parts["slack"] = float(stripped.split()[0])
                seen_slack = True
                break
            if stripped.endswith("data arrival time"):
                end_pin = last_pin
                section = "required"
                continue
            match = LINE.match(line)
            if not match:
                continue
            delay, what = float(match.group(1)), match.group(4).strip()
            if what.startswith("clock ") and what.endswith("edge)"):
                if section != "launch":
                    section = "capture"
                previous = None
                continue
            if what in ("clock source latency", "clock network delay (propagated)"):
                parts["launch_clock" if section == "launch" else "capture_clock"] += delay
                continue
            if what == "data arrival time":
                end_pin = last_pin
                section = "required"
                continue
            if what == "data required time":
                continue
            if what in ("input external delay", "output external delay"):
                parts["external"] += delay if what.startswith("input") else -delay
                if what.startswith("input"):
                    section = "data"
                previous = None
                continue
            if what == "clock reconvergence pessimism":
                parts["crpr"] += delay
                continue
            if what.startswith("clock uncertainty"):
                parts["uncertainty"] += delay
                continue
            if what.startswith("library setup time") or what.startswith("library hold time"):
                parts["library"] += delay
                continue
            if what in ("max_delay", "min_delay"):
                section = "required"
                continue
            pin_match = PIN.match(what)
            instance = pin_match.group(1) if pin_match else what.split(" ")[0]
            if section == "launch":
                parts["launch_clock"] += delay
                if pin_match and pin_match.group(2) in ("CLK", "clk", "rclk", "wclk"):
                    section = "data"
                    previous = instance
                continue
            if section in ("capture", "required"):
                parts["capture_clock"] += delay
                section = "capture"
                continue
            last_pin = pin_match.group(0)[:-2] if pin_match else what.split(" ")[0]
            if previous is not None and instance == previous:
                parts["data_cell"] += delay
            elif what.endswith("(in)"):
                parts["data_cell"] += delay
            else:
                parts["data_wire"] += delay
            previous = instance
        if not seen_slack or end_pin is None:
            raise ValueError(f"{path}: a {side} path without its end or slack")
        ends[(side, end_pin)] = parts
    return ends


def signoff_slacks(path, side):
    """Sign-off's slack of every end of one side, in ps"""
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == side:
            slacks[fields[5]] = float(fields[4]) * 1000.0
    return slacks


def flow_slacks(path, side):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == side:
            slacks[fields[1]] = float(fields[2])
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--side", choices=("max", "min"), required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's table of end slacks for the corner")
    parser.add_argument("--flow", required=True, help="the flow session's end slacks")
    parser.add_argument("--signoff-paths", required=True, help="paths of the sign-off timer's session")
    parser.add_argument("--flow-paths", required=True, help="paths of the flow's session")
    parser.add_argument("--ends", required=True, help="ends to compare, side and pin a line")
    parser.add_argument("--tolerance", type=float, default=10.0, help="slack difference allowed (ps)")
    args = parser.parse_args()

    try:
        signoff = signoff_slacks(args.signoff, args.side)
        flow = flow_slacks(args.flow, args.side)
        reference = parse(args.signoff_paths)
        reading = parse(args.flow_paths)
        ends = [line.split(" ", 1)[1].strip() for line in open(args.ends) if line.startswith(args.side + " ")]
    except (OSError, ValueError, IndexError) as error:
        print(f"correlation: FAIL {error}")
        return 1
    if not ends or not signoff or not flow:
        print("correlation: FAIL no ends to compare")
        return 1

    # slack of each end against sign-off's own figure
    missing = [end for end in ends if end not in signoff or end not in flow
               or (args.side, end) not in reference or (args.side, end) not in reading]
    if missing:
        print(f"correlation: FAIL {len(missing)} ends lack a reading, such as {missing[0]}")
        return 1
    diffs = {end: flow[end] - signoff[end] for end in ends}
    session = [reference[(args.side, end)]["slack"] - signoff[end] for end in ends]
    print(f"correlation: {len(ends)} {args.side} ends, sign-off worst {min(signoff.values()):.1f} ps, "
          f"flow worst {min(flow.values()):.1f} ps")
    print(f"  sign-off timer session against sign-off: mean {statistics.mean(session):.1f} "
          f"min {min(session):.1f} max {max(session):.1f} ps")
    print(f"  flow minus sign-off: mean {statistics.mean(diffs.values()):.1f} min {min(diffs.values()):.1f} "
          f"max {max(diffs.values()):.1f} ps")

    # parts of the difference, flow session against the sign-off timer's
    print("  parts, flow minus sign-off timer (ps):")
    for key in PARTS:
        values = [reading[(args.side, end)][key] - reference[(args.side, end)][key] for end in ends]
        print(f"    {key:14s} mean {statistics.mean(values):7.1f}  min {min(values):7.1f}  max {max(values):7.1f}")

    outside = sorted((diff, end) for end, diff in diffs.items() if abs(diff) > args.tolerance)
    for diff, end in outside[:20]:
        parts = {key: reading[(args.side, end)][key] - reference[(args.side, end)][key] for key in PARTS if key != "slack"}
        worst = max(parts, key=lambda key: abs(parts[key]))
        print(f"  FAIL {end}: flow {flow[end]:.1f} sign-off {signoff[end]:.1f} ps, most in {worst} ({parts[worst]:.1f})")
    if outside:
        print(f"correlation: FAIL {len(outside)} of {len(ends)} ends differ by more than {args.tolerance:g} ps")
        return 1
    print(f"correlation: passed, all {len(ends)} ends within {args.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
