"""Check the block's abstract: pin edges and order, and the open keep-out"""

import argparse
import re
import sys
from pathlib import Path

SETTING = re.compile(r"^set\s+(\w+)\s+(\S+)\s*$")
RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
KEEPOUT_LAYERS = {f"M{index}" for index in range(1, 8)}
EDGE_LAYERS = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}


def read_settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = SETTING.match(line.strip())
        if match:
            values[match.group(1)] = match.group(2)
    return values


def expand(word):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", word)
    if not match:
        return [word]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_order(path):
    groups = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "edge":
            groups.append((words[1], float(words[2]), float(words[3]), []))
        else:
            groups[-1][3].extend(expand(words[0]))
    return groups


def read_lef(path):
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obstructions = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obstructions = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            match = RECT.search(line)
            if not match:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
            rect = tuple(float(value) for value in match.groups())
            if in_obstructions:
                obstructions.append((layer, rect))
            elif pin is not None:
                pins[pin].append((layer, rect))
        elif words[0] == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
    return size, pins, obstructions


def pin_edge(rects, width, height):
    """The edge a pin touches, its layer and its centre along that edge."""
    for layer, (x1, y1, x2, y2) in rects:
        if abs(x1) < 1e-6:
            return "west", layer, (y1 + y2) / 2
        if abs(x2 - width) < 1e-6:
            return "east", layer, (y1 + y2) / 2
        if abs(y1) < 1e-6:
            return "south", layer, (x1 + x2) / 2
        if abs(y2 - height) < 1e-6:
            return "north", layer, (x1 + x2) / 2
    return None, None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--pins", default="flow/kpse.pins")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--outline", help="core and keep-out of the database (default: outline.txt beside the abstract)")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    end_margin = float(settings["pin_end_margin"])
    pitch = 0.048

    size, pins, obstructions = read_lef(args.lef)
    if size is None:
        print(f"lef: FAIL no SIZE in {args.lef}")
        return 1
    width, height = size

    # Take the core and the keep-out from the database's outline file, since
    # the abstract holds neither and the rows need not centre the core.
    outline_path = Path(args.outline) if args.outline else Path(args.lef).parent / "outline.txt"
    outline = {}
    if outline_path.exists():
        for line in outline_path.read_text().splitlines():
            words = line.split()
            if len(words) == 5:
                outline[words[0]] = tuple(float(word) for word in words[1:])
    if "core" not in outline or "keepout" not in outline:
        print(f"lef: FAIL no core and keep-out in {outline_path}")
        return 1
    core = outline["core"]
    keepout = outline["keepout"]
    print("lef: {} by {}, keep-out {:.3f} {:.3f} to {:.3f} {:.3f}".format(width, height, *keepout))

    misses = []
    spans = {"west": (core[1], core[3]), "east": (core[1], keepout[1]),
             "south": (core[0], core[2]), "north": (core[0], keepout[0])}
    last_along = {}
    listed = set()
    for edge, start, end, ports in read_pin_order(args.pins):
        low, high = spans[edge]
        first = low + end_margin + start * (high - low - 2 * end_margin) - pitch
        last = low + end_margin + end * (high - low - 2 * end_margin) + pitch
        for port in ports:
            listed.add(port)
            if port not in pins:
                misses.append(f"{port} is in the pin order but not in the abstract")
                continue
            found, layer, along = pin_edge(pins[port], width, height)
            if found != edge:
                misses.append(f"{port} lies on the {found} edge, not the {edge} edge")
                continue
            if layer != EDGE_LAYERS[edge]:
                misses.append(f"{port} is on {layer}, not {EDGE_LAYERS[edge]}")
            if not first <= along <= last:
                misses.append(f"{port} at {along:.3f} lies outside its share {first:.3f} to {last:.3f} of the {edge} edge")
            if edge in last_along and along <= last_along[edge][1]:
                misses.append(f"{port} at {along:.3f} is out of order after {last_along[edge][0]} at {last_along[edge][1]:.3f}")
            last_along[edge] = (port, along)
    for port in pins:
        if port not in listed and port not in ("VDD", "VSS"):
            misses.append(f"{port} is in the abstract but not in the pin order")
    print(f"lef: {len(listed)} pins checked against {args.pins}")

    for layer, (x1, y1, x2, y2) in obstructions:
        if layer in KEEPOUT_LAYERS and x2 > keepout[0] + 1e-6 and x1 < keepout[2] - 1e-6 \
                and y2 > keepout[1] + 1e-6 and y1 < keepout[3] - 1e-6:
            misses.append(f"obstruction on {layer} {x1:g} {y1:g} {x2:g} {y2:g} reaches into the keep-out")
    for net in ("VDD", "VSS"):
        if not any(layer == "M9" for layer, _ in pins.get(net, [])):
            misses.append(f"{net} has no M9 pin shape")

    for miss in misses:
        print(f"lef: FAIL {miss}")
    if misses:
        print(f"lef: {len(misses)} misses")
        return 1
    print("lef: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
