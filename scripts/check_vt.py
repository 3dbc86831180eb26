#!/usr/bin/env python3
"""Kolkwitzia-PSE threshold voltage check"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import defread  # noqa: E402
from check_scan import CLOCK_GATE, PASS_THROUGH, Netlist, report  # noqa: E402

SLVT_LIMIT = 0.35
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}


def clock_cells(netlist, sinks):
    """Buffers and inverters between the clock ports and the clock pins."""
    found = set()
    front = [netlist.net_of[sink] for sink in sinks if sink in netlist.net_of]
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None:
            continue
        master = netlist.master(driver[0])
        if PASS_THROUGH.match(master):
            found.add(driver[0])
            front.append(netlist.net_of.get((driver[0], "A")))
        elif CLOCK_GATE.match(master):
            front.append(netlist.net_of.get((driver[0], "CLK")))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or final DEF")
    args = parser.parse_args()

    print(f"checking {args.def_file}")
    design = defread.read(args.def_file)
    failed = []

    # SLVT share of the standard cells, taps, fill and decap aside
    flavours = Counter()
    for component in design.components.values():
        match = FLAVOUR.search(component.master)
        if match and not PHYSICAL.match(component.master):
            flavours[match.group(1)] += 1
    total = sum(flavours.values())
    share = flavours["SL"] / total if total else 1.0
    report(failed, "slvt_share", total > 0 and share <= SLVT_LIMIT,
           f"{flavours['SL']} of {total} cells SLVT, {share:.1%} (limit {SLVT_LIMIT:.0%}; "
           f"{flavours['L']} LVT, {flavours['R']} RVT)")

    # flip-flops, latches and clock gates
    sequential = [component for component in design.components.values() if SEQUENTIAL.match(component.master)]
    other = Counter(FLAVOUR.search(component.master).group(1) for component in sequential
                    if not component.master.endswith("_L"))
    report(failed, "lvt_sequential", sequential and not other,
           f"all {len(sequential)} flip-flops and clock gates LVT" if sequential and not other else
           "no flip-flop found" if not sequential else
           f"{sum(other.values())} of {len(sequential)} not LVT ({', '.join(f'{count} {vt}' for vt, count in sorted(other.items()))})")

    # clock buffers and inverters
    netlist = Netlist(design)
    sinks = [connection for connections in design.nets.values() for connection in connections
             if connection[0] != "PIN" and connection[1] in CLOCK_PINS]
    cells = clock_cells(netlist, sinks)
    slow = sorted(cell for cell in cells if not netlist.master(cell).endswith("_L"))
    report(failed, "lvt_clock_cells", not slow,
           "no clock buffer or inverter yet, before the clock tree" if not cells else
           f"all {len(cells)} clock buffers and inverters LVT" if not slow else
           f"{len(slow)} of {len(cells)} not LVT, such as {slow[0]} ({netlist.master(slow[0])})")

    if failed:
        print(f"threshold voltage check failed: {' '.join(failed)}")
        return 1
    print("threshold voltage check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
