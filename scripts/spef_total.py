#!/usr/bin/env python3
"""Total wire capacitance of SPEF files, and their agreement with a reference."""

import argparse
import re
import sys

UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}


class SpefError(Exception):
    pass


def total(path):
    """Nets and total capacitance in pF, from the *D_NET lines."""
    scale = None
    nets = 0
    capacitance = 0.0
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    raise SpefError("%s:%d: unreadable unit line: %s" % (path, number, line.strip()))
                scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif line.startswith("*D_NET"):
                match = re.match(r"\*D_NET\s+(\S+)\s+([-+0-9.eE]+)\s*$", line)
                if not match:
                    raise SpefError("%s:%d: unreadable net line: %s" % (path, number, line.strip()))
                if scale is None:
                    raise SpefError("%s:%d: a net ahead of the *C_UNIT line" % (path, number))
                nets += 1
                capacitance += float(match.group(2)) * scale
    if nets == 0:
        raise SpefError("%s holds no net" % path)
    return nets, capacitance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spefs", nargs="+")
    parser.add_argument("--against", help="reference SPEF, such as the sign-off's extraction")
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest difference from the reference, in percent")
    arguments = parser.parse_args()
    try:
        reference = total(arguments.against) if arguments.against else None
        if reference:
            print("spef: %s %d nets, %.3f pF (reference)" % (arguments.against, *reference))
        failed = 0
        for path in arguments.spefs:
            nets, capacitance = total(path)
            if reference is None:
                print("spef: %s %d nets, %.3f pF" % (path, nets, capacitance))
                continue
            difference = 100.0 * (capacitance - reference[1]) / reference[1]
            verdict = "PASS" if abs(difference) <= arguments.tolerance and nets == reference[0] else "FAIL"
            failed += verdict == "FAIL"
            print("spef: %s %s %d nets, %.3f pF, %+.2f%% from the reference (limit %.2f%%)" %
                  (verdict, path, nets, capacitance, difference, arguments.tolerance))
    except (SpefError, OSError) as error:
        print("spef: FAIL %s" % error)
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
