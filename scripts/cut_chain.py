#!/usr/bin/env python3
"""Scan chain cut for the shift test"""

import argparse
import csv
import re
import sys
from pathlib import Path


def read_chain(path, chain):
    with open(path) as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t") if int(row["chain"]) == chain]
    return [row["instance"] for row in sorted(rows, key=lambda row: int(row["position"]))]


def instance_span(text, name):
    """Start and end of an instance's connection list in a netlist."""
    match = re.search(r"(?:\\" + re.escape(name) + r"\s|\b" + re.escape(name) + r"\s)\s*\(", text)
    if not match:
        raise SystemExit(f"cut_chain: {name} is not in the netlist")
    end = text.index(");", match.end())
    return match.end(), end


def pin_net(text, span, pin):
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, *span)
    if not match:
        raise SystemExit(f"cut_chain: no pin {pin} at {text[span[0]:span[0] + 60]!r}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain order from the stitching stage")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, help="flop to bypass (default: the middle one)")
    args = parser.parse_args()

    insts = read_chain(args.chains, args.chain)
    if len(insts) < 3:
        print(f"cut_chain: chain {args.chain} has {len(insts)} flops, too few to cut", file=sys.stderr)
        return 1
    position = args.position if args.position is not None else len(insts) // 2
    if not 0 < position < len(insts) - 1:
        print(f"cut_chain: position {position} is not inside chain {args.chain}", file=sys.stderr)
        return 1

    # Take the bypassed flop's output off the chain: the next flop's scan
    # input moves to the flop before it, so the chain loses one flop and its
    # polarity turns over.
    text = Path(args.netlist).read_text()
    before = pin_net(text, instance_span(text, insts[position - 1]), "QN").group(1)
    span = instance_span(text, insts[position + 1])
    scan_input = pin_net(text, span, "SI")
    text = text[:scan_input.start(1)] + before + text[scan_input.end(1):]
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    print(f"cut_chain: chain {args.chain} bypasses {insts[position]} (position {position}); "
          f"{insts[position + 1]} SI now on {before.strip()}, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
