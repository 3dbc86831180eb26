"""Compare two abstracts of the block"""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
COMMENT = re.compile(r"(^|\s)#.*$")
MAX_LISTED = 20


class LefError(Exception):
    pass


def number(word):
    if not NUMBER.match(word):
        raise ValueError(word)
    return float(word) + 0.0


def show(value):
    text = repr(value + 0.0)
    return text[:-2] if text.endswith(".0") else text


def show_rect(rect):
    return " ".join(show(value) for value in rect)


def read_rect(words):
    """Corners of a RECT statement, lower left first."""
    if len(words) != 6 or words[-1] != ";":
        raise ValueError
    x1, y1, x2, y2 = (number(word) for word in words[1:5])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_layer(words):
    if len(words) != 3 or words[-1] != ";":
        raise ValueError
    return words[1]


def read_outline(words, outline):
    keyword = words[0]
    if keyword in outline:
        raise LefError(f"{keyword} given twice")
    if words[-1] != ";" or len(words) < 3:
        raise ValueError
    body = words[1:-1]
    if keyword == "SIZE":
        if len(body) != 3 or body[1] != "BY":
            raise ValueError
        outline[keyword] = (number(body[0]), number(body[2]))
    elif keyword == "ORIGIN":
        if len(body) != 2:
            raise ValueError
        outline[keyword] = tuple(number(word) for word in body)
    elif keyword == "FOREIGN":
        if len(body) not in (1, 3, 4):
            raise ValueError
        point = tuple(number(word) for word in body[1:3])
        outline[keyword] = (body[0], point, tuple(body[3:]))
    elif keyword == "SYMMETRY":
        outline[keyword] = frozenset(body)
    else:
        outline[keyword] = tuple(body)


def describe(context, macro, pin):
    return {"top": "the library", "done": "the library", "macro": f"MACRO {macro}", "pin": f"PIN {pin}",
            "port": f"PORT of pin {pin}", "obs": f"OBS of MACRO {macro}"}[context]


# Stop at any statement inside the MACRO that is not read here (SHAPE, ANTENNA,
# PROPERTY, POLYGON, VIA, RECT MASK). Skipping it would hide a difference in it.
def read_lef(path):
    """Outline, pins and obstructions of the one MACRO in a LEF file."""
    macro = None
    outline = {}
    pins = {}
    obstructions = set()
    context = "top"
    pin = None
    layer = None

    for line_number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = COMMENT.sub("", raw).replace(";", " ; ")
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        where = describe(context, macro, pin)
        try:
            if context in ("top", "done"):
                if keyword == "MACRO":
                    if macro is not None:
                        raise LefError(f"a second MACRO after MACRO {macro}")
                    if len(words) != 2:
                        raise ValueError
                    macro = words[1]
                    context = "macro"

            elif context == "macro":
                if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY"):
                    read_outline(words, outline)
                elif keyword == "PIN" and len(words) == 2:
                    pin = words[1]
                    if pin in pins:
                        raise LefError(f"PIN {pin} given twice")
                    pins[pin] = {"DIRECTION": None, "USE": None, "shapes": set()}
                    context = "pin"
                elif keyword == "OBS" and len(words) == 1:
                    layer = None
                    context = "obs"
                elif words == ["END", macro]:
                    context = "done"
                else:
                    raise ValueError

            elif context == "pin":
                if keyword in ("DIRECTION", "USE") and len(words) >= 3 and words[-1] == ";":
                    if pins[pin][keyword] is not None:
                        raise LefError(f"{keyword} given twice in PIN {pin}")
                    pins[pin][keyword] = " ".join(words[1:-1])
                elif words == ["PORT"]:
                    layer = None
                    context = "port"
                elif words == ["END", pin]:
                    context = "macro"
                else:
                    raise ValueError

            elif context in ("port", "obs"):
                if keyword == "LAYER":
                    layer = read_layer(words)
                elif keyword == "RECT":
                    if layer is None:
                        raise LefError(f"RECT before any LAYER in {where}")
                    shape = (layer, read_rect(words))
                    if context == "port":
                        pins[pin]["shapes"].add(shape)
                    else:
                        obstructions.add(shape)
                elif words == ["END"]:
                    context = "pin" if context == "port" else "macro"
                else:
                    raise ValueError
        except ValueError:
            raise LefError(f"line {line_number}: cannot parse '{raw.strip()}' in {where}") from None
        except LefError as error:
            raise LefError(f"line {line_number}: {error}") from None

    if macro is None:
        raise LefError("no MACRO")
    if context != "done":
        raise LefError(f"the file ends inside {describe(context, macro, pin)}, without END {macro}")
    if "SIZE" not in outline:
        raise LefError(f"no SIZE in MACRO {macro}")
    return macro, outline, pins, obstructions


def show_outline(keyword, value):
    if value is None:
        return "none"
    if keyword == "SIZE":
        return f"{show(value[0])} BY {show(value[1])}"
    if keyword == "ORIGIN":
        return " ".join(show(word) for word in value)
    if keyword == "FOREIGN":
        name, point, orient = value
        return " ".join([name] + [show(word) for word in point] + list(orient))
    if keyword == "SYMMETRY":
        return " ".join(sorted(value))
    return " ".join(value)


def compare_shapes(what, first, second, names):
    """Differences between two sets of layer and rectangle pairs."""
    differences = []
    for layer in sorted({layer for layer, _ in first ^ second}):
        only_first = sorted(rect for shape_layer, rect in first - second if shape_layer == layer)
        only_second = sorted(rect for shape_layer, rect in second - first if shape_layer == layer)
        if len(only_first) == 1 and len(only_second) == 1:
            differences.append(f"{what} {layer}: {show_rect(only_first[0])} in {names[0]}, "
                               f"{show_rect(only_second[0])} in {names[1]}")
            continue
        for rect in only_first:
            differences.append(f"{what} {layer}: {show_rect(rect)} only in {names[0]}")
        for rect in only_second:
            differences.append(f"{what} {layer}: {show_rect(rect)} only in {names[1]}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="LEF abstract")
    parser.add_argument("second", help="LEF abstract to hold against the first")
    parser.add_argument("--names", nargs=2, metavar=("A", "B"), default=["A", "B"],
                        help="labels of the two abstracts in the report")
    args = parser.parse_args()
    names = args.names

    # read both abstracts
    read = []
    for name, path in zip(names, (args.first, args.second)):
        print(f"lef: reading {name} ({path})")
        try:
            macro, outline, pins, obstructions = read_lef(path)
        except (OSError, UnicodeDecodeError) as error:
            print(f"FAIL cannot read {name} ({path}): {getattr(error, 'strerror', None) or error}")
            continue
        except LefError as error:
            print(f"FAIL {name} ({path}) {error}")
            continue
        shapes = sum(len(pin["shapes"]) for pin in pins.values())
        print(f"lef: {name} holds MACRO {macro}, {len(pins)} pins with {shapes} port shapes, "
              f"{len(obstructions)} obstructions")
        read.append((macro, outline, pins, obstructions))
    if len(read) < 2:
        print("lef compare: FAIL, cannot compare without both abstracts")
        return 1
    (macro_a, outline_a, pins_a, obstructions_a), (macro_b, outline_b, pins_b, obstructions_b) = read

    # compare the outline
    differences = []
    if macro_a != macro_b:
        differences.append(f"MACRO: {macro_a} in {names[0]}, {macro_b} in {names[1]}")
    for keyword in ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY"):
        value_a, value_b = outline_a.get(keyword), outline_b.get(keyword)
        if value_a != value_b:
            differences.append(f"{keyword}: {show_outline(keyword, value_a)} in {names[0]}, "
                               f"{show_outline(keyword, value_b)} in {names[1]}")
    print(f"lef: outline {macro_a} {show_outline('SIZE', outline_a['SIZE'])} in {names[0]}, "
          f"{macro_b} {show_outline('SIZE', outline_b['SIZE'])} in {names[1]}")

    # compare the pins
    if len(pins_a) == len(pins_b):
        print(f"lef: {len(pins_a)} pins in each")
    else:
        print(f"lef: {len(pins_a)} pins in {names[0]}, {len(pins_b)} in {names[1]}")
    for pin, first in pins_a.items():
        second = pins_b.get(pin)
        if second is None:
            differences.append(f"pin {pin}: only in {names[0]}")
            continue
        for keyword in ("DIRECTION", "USE"):
            if first[keyword] != second[keyword]:
                differences.append(f"pin {pin}: {keyword} {first[keyword] or 'none'} in {names[0]}, "
                                   f"{second[keyword] or 'none'} in {names[1]}")
        differences += compare_shapes(f"pin {pin}", first["shapes"], second["shapes"], names)
    for pin in pins_b:
        if pin not in pins_a:
            differences.append(f"pin {pin}: only in {names[1]}")

    # compare the keep-out
    layers = len({layer for layer, _ in obstructions_a | obstructions_b})
    print(f"lef: {len(obstructions_a)} obstructions in {names[0]}, {len(obstructions_b)} in {names[1]}, "
          f"on {layers} layers")
    differences += compare_shapes("OBS", obstructions_a, obstructions_b, names)

    # report
    for difference in differences[:MAX_LISTED]:
        print(f"FAIL {difference}")
    if len(differences) > MAX_LISTED:
        print(f"lef: {len(differences) - MAX_LISTED} more differences not listed")
    if differences:
        plural = "" if len(differences) == 1 else "s"
        print(f"lef compare: FAIL, {len(differences)} difference{plural}")
        return 1
    shapes = sum(len(pin["shapes"]) for pin in pins_a.values())
    print(f"lef compare: passed, same outline, {len(pins_a)} pins with {shapes} port shapes "
          f"and {len(obstructions_a)} obstructions in {names[0]} and {names[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
