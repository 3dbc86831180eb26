#!/usr/bin/env python3
"""Unknown clock gate enable, planted in a copy of one unit"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", help="RTL file of the unit")
    parser.add_argument("gate", help="instance name of the kpse_clock_gate to spoil")
    parser.add_argument("output", help="copy of the unit to write")
    args = parser.parse_args()

    text = Path(args.unit).read_text()

    # find the gate and its enable connection
    gate = re.compile(r"^([ \t]*)kpse_clock_gate\s+" + re.escape(args.gate) + r"\s*\(", re.M)
    found = list(gate.finditer(text))
    if len(found) != 1:
        print(f"plant: {len(found)} instances of kpse_clock_gate {args.gate} in {args.unit}, not one", file=sys.stderr)
        return 1
    start = found[0]
    enable = re.compile(r"\.enable\s*\(").search(text, start.end())
    end = text.find(");", start.end())
    if enable is None or end < 0 or enable.start() > end:
        print(f"plant: no enable connection on {args.gate} in {args.unit}", file=sys.stderr)
        return 1

    # close the enable's parentheses by depth
    depth = 1
    position = enable.end()
    while depth:
        if position >= len(text):
            print(f"plant: unbalanced enable connection on {args.gate} in {args.unit}", file=sys.stderr)
            return 1
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    term = text[enable.end():position - 1]

    # OR in a register that no reset clears and that holds its own value,
    # so the enable stays X from an X start once the reset term falls
    indent = start.group(1)
    register = f"{args.gate}_planted_q"
    planted = (f"{indent}logic {register};\n"
               f"{indent}always_ff @(posedge clk) {register} <= {register};\n\n")
    text = (text[:start.start()] + planted + text[start.start():enable.end()]
            + f"({term}) | {register}" + text[position - 1:])
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"plant: {args.gate} in {args.output} takes its enable from {register}, which has no reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
