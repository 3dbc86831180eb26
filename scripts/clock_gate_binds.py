#!/usr/bin/env python3
"""Clock gate binds for the reset check"""

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(ICG\w*)", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="SystemVerilog file of bind statements to write")
    parser.add_argument("models", nargs="+", help="cell models that the run compiles")
    parser.add_argument("--monitor", default="reset_xcheck_gate", help="module bound into every clock gate cell")
    parser.add_argument("--netlist", help="netlist whose clock gate instances the run must find")
    parser.add_argument("--plusargs", help="file to write the expected gate count to, as a plusarg")
    args = parser.parse_args()

    # find every clock gate cell that the models define
    cells = []
    for path in args.models:
        for name in MODULE.findall(Path(path).read_text()):
            if name not in cells:
                cells.append(name)
    if not cells:
        print(f"clock gate binds: no ICG cell in {' '.join(args.models)}", file=sys.stderr)
        return 1

    # bind the monitor to each cell's enable
    lines = [f"bind {name} {args.monitor} u_enable_check (.enable(ENA));\n" for name in cells]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("// Clock gate enable monitors\n\n" + "".join(lines))
    print(f"clock gate binds: {len(cells)} cells in {args.output}")

    # count the netlist's instances of those cells
    if args.netlist:
        instance = re.compile(r"^\s*(" + "|".join(cells) + r")\s+\S", re.M)
        count = len(instance.findall(Path(args.netlist).read_text()))
        if count == 0:
            print(f"clock gate binds: no clock gate instance in {args.netlist}", file=sys.stderr)
            return 1
        print(f"clock gate binds: {count} clock gate instances in {args.netlist}")
        if args.plusargs:
            Path(args.plusargs).write_text(f"+clock_gates={count}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
