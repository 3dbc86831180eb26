"""Nets of a metal-only ECO against its base"""

import argparse
import sys


def read_nets(path):
    """Connections and wiring of each net of the NETS section, by name."""
    nets = {}
    with open(path) as file:
        inside = False
        statement = []
        for line in file:
            words = line.split()
            if not inside:
                inside = len(words) >= 1 and words[0] == "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                if statement[0] == "-":
                    name = statement[1]
                    body = statement[2:-1]
                    split = body.index("+") if "+" in body else len(body)
                    nets[name] = (" ".join(body[:split]), " ".join(body[split:]))
                statement = []
    if not nets:
        raise SystemExit(f"nets: FAIL no NETS section in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the layout before the change")
    parser.add_argument("changed", help="DEF of the layout after the change")
    parser.add_argument("--touched", required=True, help="names of the nets that the change touched, one a line")
    options = parser.parse_args()

    with open(options.touched) as file:
        touched = {line.strip() for line in file if line.strip() and not line.startswith("#")}
    print(f"nets: reading {options.base} and {options.changed}")
    base = read_nets(options.base)
    changed = read_nets(options.changed)
    print(f"nets: {len(base)} in the base, {len(changed)} after the change, {len(touched)} touched")

    # sort the differences
    new = sorted(name for name in changed if name not in base)
    removed = sorted(name for name in base if name not in changed)
    rewired = sorted(name for name in changed if name in base and changed[name] != base[name])
    untouched = [name for name in rewired if name not in touched]
    reconnected = [name for name in untouched if changed[name][0] != base[name][0]]
    for name in new:
        print(f"nets: new {name}" + ("" if name in touched else " (not touched by the change)"))
    for name in rewired:
        what = "connections and wires" if changed[name][0] != base[name][0] else "wires"
        print(f"nets: {name} has other {what}" + ("" if name in touched else ", not touched by the change"))
    for name in removed:
        print(f"nets: {name} is gone")
    print(f"nets: {len(rewired) + len(new)} with other wires than the base, {len(new)} of them new, "
          f"{len(untouched) - len(reconnected)} rewired by the router without being touched")

    # A net that the change did not touch may take other wires, never other pins.
    failed = [name for name in new if name not in touched] + removed + reconnected
    if failed:
        print(f"nets: FAIL {len(failed)} nets added, removed or reconnected outside the change: {', '.join(failed[:10])}")
        return 1
    print("nets: PASS every net outside the change keeps its connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
