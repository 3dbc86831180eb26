#!/usr/bin/env python3
"""Kolkwitzia-PSE scan chain check"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import defread  # noqa: E402

CHAIN_CLOCKS = ["clk"] * 8 + ["reg_clk"]
BALANCE = 0.05
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SYNC_STAGE = re.compile(r"^(.*_sync)[./]stage_q\[([01])\]")
SPARE = re.compile(r"^spare_")


class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        for net, connections in design.nets.items():
            for connection in connections:
                self.net_of[connection] = net
        self.roots = {}

    def master(self, component):
        found = self.design.components.get(component)
        return found.master if found else ""

    def driver(self, net):
        for component, pin in self.design.nets.get(net, []):
            if component != "PIN" and pin in ("Y", "GCLK", "QN", "Q"):
                return component, pin
        return None

    def clock_root(self, net):
        """The input port that reaches a clock net through buffers and clock gates."""
        path = []
        root = None
        while root is None:
            if net in self.roots:
                root = self.roots[net]
                break
            path.append(net)
            ports = [pin for component, pin in self.design.nets.get(net, []) if component == "PIN"]
            driver = self.driver(net)
            if ports and driver is None:
                root = ports[0]
            elif driver and CLOCK_GATE.match(self.master(driver[0])):
                net = self.net_of.get((driver[0], "CLK"))
            elif driver and PASS_THROUGH.match(self.master(driver[0])):
                net = self.net_of.get((driver[0], "A"))
            else:
                root = f"? ({driver[0] if driver else 'undriven'})"
            if net is None:
                root = "? (open clock pin)"
        for name in path:
            self.roots[name] = root
        return root

    def next_hops(self, net, target):
        """Scan inputs and the target port that a net reaches through buffers and inverters."""
        found = []
        front = [(net, 0)]
        seen = set()
        while front:
            net, inversions = front.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.design.nets.get(net, []):
                if component == "PIN" and pin == target:
                    found.append(("PIN", inversions))
                elif pin == "SI" and SCAN_FLOP.match(self.master(component)):
                    found.append((component, inversions))
                elif pin == "A" and PASS_THROUGH.match(self.master(component)):
                    output = self.net_of.get((component, "Y"))
                    if output:
                        front.append((output, inversions + self.master(component).startswith(("INV", "CKINV"))))
        return found

    def trace(self, chain):
        """Flops of a chain in order, its inversions and the way it ends."""
        start = self.design.pins.get(f"scan_in[{chain}]")
        target = f"scan_out[{chain}]"
        if start is None or not start.net:
            return [], 0, "no scan input"
        flops = []
        inversions = 0
        net = start.net
        while True:
            hops = self.next_hops(net, target)
            ports = [hop for hop in hops if hop[0] == "PIN"]
            if ports:
                return flops, inversions + ports[0][1], "ends at its scan output"
            if len(hops) != 1:
                return flops, inversions, f"{'forks' if hops else 'stops'} after {flops[-1] if flops else 'the input'}"
            component, hop_inversions = hops[0]
            if component in flops:
                return flops, inversions, f"loops back to {component}"
            flops.append(component)
            inversions += hop_inversions + 1
            net = self.net_of.get((component, "QN"))
            if net is None:
                return flops, inversions, f"stops at {component}, whose output is open"


def report(failed, name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failed.append(name)


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or final DEF with the chains stitched")
    parser.add_argument("--chains", help="chain order written by the stitching stage, to compare")
    args = parser.parse_args()

    print(f"checking {args.def_file}")
    design = defread.read(args.def_file)
    netlist = Netlist(design)
    failed = []

    # trace every chain
    chains = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        flops, inversions, ending = netlist.trace(chain)
        chains.append((flops, inversions, ending))
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if inversions % 2 else 'non-inverting'}, {ending}")
    broken = [f"{chain} {ending}" for chain, (_, _, ending) in enumerate(chains) if ending != "ends at its scan output"]
    report(failed, "scan_chain_paths", not broken,
           f"{len(chains)} of {len(CHAIN_CLOCKS)} chains run from their scan input to their scan output" if not broken else
           f"{len(broken)} of {len(chains)} chains broken, such as chain {broken[0]}")

    # every scan flop on exactly one chain, the spares on none
    scan_flops = {name for name, component in design.components.items()
                  if SCAN_FLOP.match(component.master) and not SPARE.match(name)}
    placed = defaultdict(int)
    for flops, _, _ in chains:
        for flop in flops:
            placed[flop] += 1
    missing = sorted(scan_flops - set(placed))
    twice = sorted(flop for flop, count in placed.items() if count > 1)
    report(failed, "scan_chain_cover", not missing and not twice,
           f"all {len(scan_flops)} scan flops on one chain each" if not (missing or twice) else
           f"{len(missing)} scan flops on no chain, {len(twice)} on several, such as {plain((missing + twice)[0])}")
    spares = sorted(name for name, component in design.components.items()
                    if SCAN_FLOP.match(component.master) and SPARE.match(name))
    chained = sorted(flop for flop in placed if SPARE.match(flop))
    report(failed, "scan_chain_spares", not chained,
           f"none of the {len(spares)} spare flip-flops on a chain" if not chained else
           f"{len(chained)} spare flip-flops on the chains, such as {chained[0]}")

    # one clock a chain, the planned one
    mixed = []
    summary = []
    for chain, (flops, _, _) in enumerate(chains):
        roots = defaultdict(int)
        for flop in flops:
            net = netlist.net_of.get((flop, "CLK"))
            roots[netlist.clock_root(net) if net else "? (open clock pin)"] += 1
        summary.append(f"{chain}:{'+'.join(sorted(roots)) or '-'}")
        if flops and list(roots) != [CHAIN_CLOCKS[chain]]:
            detail = ", ".join(f"{count} on {root}" for root, count in sorted(roots.items()))
            mixed.append(f"chain {chain} ({detail}, planned {CHAIN_CLOCKS[chain]})")
    report(failed, "scan_chain_clocks", not mixed,
           f"one clock a chain, as planned ({' '.join(summary)})" if not mixed else
           f"{len(mixed)} of {len(chains)} chains off their clock, such as {mixed[0]}")

    # balance of the chains that share a clock
    uneven = []
    for clock in sorted(set(CHAIN_CLOCKS)):
        lengths = [len(chains[chain][0]) for chain, name in enumerate(CHAIN_CLOCKS) if name == clock]
        mean = sum(lengths) / len(lengths)
        if mean == 0 or (max(lengths) - min(lengths)) > BALANCE * mean:
            uneven.append(f"{clock} {min(lengths)} to {max(lengths)}")
    lengths = " ".join(str(len(flops)) for flops, _, _ in chains)
    report(failed, "scan_chain_balance", not uneven,
           f"chains on one clock within {BALANCE:.0%} of their mean ({lengths})" if not uneven else
           f"uneven: {'; '.join(uneven)} ({lengths})")

    # no chain ends on a synchronizer's first stage, which feeds its second
    bad_ends = []
    for chain, (flops, _, _) in enumerate(chains):
        for index, flop in enumerate(flops):
            match = SYNC_STAGE.match(plain(flop))
            if not match or match.group(2) != "0":
                continue
            following = SYNC_STAGE.match(plain(flops[index + 1])) if index + 1 < len(flops) else None
            if index == 0 or index == len(flops) - 1:
                bad_ends.append(f"{plain(flop)} at an end of chain {chain}")
            elif not following or following.group(1) != match.group(1) or following.group(2) != "1":
                bad_ends.append(f"{plain(flop)} feeds {plain(flops[index + 1])} on chain {chain}")
    stages = sum(1 for flop in placed if (match := SYNC_STAGE.match(plain(flop))) and match.group(2) == "0")
    report(failed, "scan_chain_synchronizers", not bad_ends and stages > 0,
           f"{stages} first stages inside their chains, each followed by its second stage" if not bad_ends and stages else
           "no synchronizer first stage found on the chains" if not bad_ends else
           f"{bad_ends[0]}" + (f", and {len(bad_ends) - 1} more" if len(bad_ends) > 1 else ""))

    # the chain order that the shift test reads
    if args.chains:
        with open(args.chains) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        listed = defaultdict(list)
        for row in sorted(rows, key=lambda row: (int(row["chain"]), int(row["position"]))):
            listed[int(row["chain"])].append(row["instance"])
        differ = [chain for chain, (flops, _, _) in enumerate(chains) if [plain(flop) for flop in flops] != listed[chain]]
        report(failed, "scan_chain_order", not differ,
               f"the layout's chains match {args.chains}" if not differ else
               f"chains {' '.join(map(str, differ))} differ from {args.chains}")

    if failed:
        print(f"scan check failed: {' '.join(failed)}")
        return 1
    print("scan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
