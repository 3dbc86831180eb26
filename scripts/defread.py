"""DEF reader for the layout checks"""

import gzip
import re
from pathlib import Path
from dataclasses import dataclass, field


@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"
    shapes: list = field(default_factory=list)  # (layer, x1, y1, x2, y2), absolute


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)  # (name, site, x, y, orient, count, step)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    placement_blockages: list = field(default_factory=list)
    routing_blockages: list = field(default_factory=list)  # (layer, x1, y1, x2, y2)
    vias: dict = field(default_factory=dict)  # name -> [(layer, x1, y1, x2, y2)]
    special_shapes: list = field(default_factory=list)  # (net, layer, x1, y1, x2, y2)
    wires: list = field(default_factory=list)  # signal wiring, as special_shapes
    nets: dict = field(default_factory=dict)  # name -> [(component or PIN, pin)]

    def um(self, value):
        return value / self.units


def statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    tokens = text.split()
    statement = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "END" and not statement:
            # END lines carry no semicolon
            yield ["END", tokens[index]] if index < len(tokens) else ["END"]
            index += 1
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def points(tokens, start):
    """Read '( x y )' groups from tokens[start:], with '*' repeating a coordinate."""
    result = []
    index = start
    last = None
    while index < len(tokens) and tokens[index] == "(":
        x, y = tokens[index + 1], tokens[index + 2]
        if x == "*":
            x = last[0]
        if y == "*":
            y = last[1]
        last = (int(x), int(y))
        if len(tokens) > index + 3 and tokens[index + 3] != ")":
            index += 1  # extension value of a wire point
        result.append(last)
        index += 4
    return result, index


def via_rects(statement):
    rects = []
    if "VIARULE" in statement:
        value = dict()
        index = 0
        while index < len(statement):
            token = statement[index]
            if token == "CUTSIZE":
                value["cut"] = (int(statement[index + 1]), int(statement[index + 2]))
            elif token == "LAYERS":
                value["layers"] = statement[index + 1:index + 4]
            elif token == "CUTSPACING":
                value["space"] = (int(statement[index + 1]), int(statement[index + 2]))
            elif token == "ENCLOSURE":
                value["enclosure"] = [int(item) for item in statement[index + 1:index + 5]]
            elif token == "ROWCOL":
                value["rowcol"] = (int(statement[index + 1]), int(statement[index + 2]))
            index += 1
        rows, columns = value.get("rowcol", (1, 1))
        cut_x, cut_y = value["cut"]
        space_x, space_y = value.get("space", (0, 0))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom_x, bottom_y, top_x, top_y = value.get("enclosure", [0, 0, 0, 0])
        bottom, cut, top = value["layers"]
        rects.append((bottom, -width // 2 - bottom_x, -height // 2 - bottom_y, width // 2 + bottom_x, height // 2 + bottom_y))
        rects.append((cut, -width // 2, -height // 2, width // 2, height // 2))
        rects.append((top, -width // 2 - top_x, -height // 2 - top_y, width // 2 + top_x, height // 2 + top_y))
        return rects
    index = 0
    while index < len(statement):
        if statement[index] == "RECT":
            layer = statement[index + 1]
            (a, b), index = points(statement, index + 2)
            rects.append((layer, min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])))
            continue
        index += 1
    return rects


def orient_offset(orient, x, y):
    """Move a pin shape, given relative to the pin's origin, by the pin orientation."""
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def read(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    design = Design()
    section = None
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0]
        if head == "END" and len(statement) > 1:
            section = None
            continue
        if section is None:
            if head == "UNITS":
                design.units = int(statement[3])
            elif head == "DIEAREA":
                corners, _ = points(statement, 1)
                xs = [point[0] for point in corners]
                ys = [point[1] for point in corners]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                count = int(statement[7])
                step = int(statement[11]) if len(statement) > 11 else 0
                design.rows.append((statement[1], statement[2], int(statement[3]), int(statement[4]), statement[5], count, step))
            elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS"):
                section = head
            continue
        if head != "-":
            continue
        if section == "VIAS":
            design.vias[statement[1]] = via_rects(statement)
        elif section == "COMPONENTS":
            component = Component(statement[1], statement[2])
            for index, token in enumerate(statement):
                if token in ("PLACED", "FIXED", "COVER"):
                    component.status = token
                    component.x = int(statement[index + 2])
                    component.y = int(statement[index + 3])
                    component.orient = statement[index + 5]
            design.components[component.name] = component
        elif section == "PINS":
            read_pin(design, statement)
        elif section == "BLOCKAGES":
            read_blockage(design, statement)
        elif section == "SPECIALNETS":
            read_special_net(design, statement)
        elif section == "NETS":
            read_net(design, statement)
    return design


def read_pin(design, statement):
    pin = Pin(statement[1])
    local = []
    index = 2
    while index < len(statement):
        token = statement[index]
        if token == "NET":
            pin.net = statement[index + 1]
        elif token == "DIRECTION":
            pin.direction = statement[index + 1]
        elif token == "USE":
            pin.use = statement[index + 1]
        elif token == "LAYER":
            layer = statement[index + 1]
            next_index = index + 2
            while statement[next_index] != "(":
                next_index += 2  # MASK, SPACING or DESIGNRULEWIDTH values
            (a, b), index = points(statement, next_index)
            local.append((layer, a, b))
            continue
        elif token in ("PLACED", "FIXED", "COVER"):
            pin.status = token
            pin.x = int(statement[index + 2])
            pin.y = int(statement[index + 3])
            pin.orient = statement[index + 5]
            for layer, a, b in local:
                ax, ay = orient_offset(pin.orient, *a)
                bx, by = orient_offset(pin.orient, *b)
                pin.shapes.append((layer, pin.x + min(ax, bx), pin.y + min(ay, by), pin.x + max(ax, bx), pin.y + max(ay, by)))
            local = []
        index += 1
    design.pins[pin.name] = pin


def read_blockage(design, statement):
    if statement[1] == "LAYER":
        layer = statement[2]
        index = 3
        while index < len(statement):
            if statement[index] == "RECT":
                (a, b), index = points(statement, index + 1)
                design.routing_blockages.append((layer, a[0], a[1], b[0], b[1]))
                continue
            index += 1
    elif statement[1] == "PLACEMENT":
        index = 2
        while index < len(statement):
            if statement[index] == "RECT":
                (a, b), index = points(statement, index + 1)
                design.placement_blockages.append((a[0], a[1], b[0], b[1]))
                continue
            index += 1


def read_routes(design, net, statement, start, shapes):
    """Wires and vias of a net's ROUTED, FIXED, COVER and NEW parts."""
    index = start
    layer = None
    width = 0
    special = shapes is design.special_shapes
    last_point = (0, 0)
    while index < len(statement):
        token = statement[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(statement):
            layer = statement[index + 1]
            index += 2
            if special and index < len(statement) and statement[index].isdigit():
                width = int(statement[index])
                index += 1
            continue
        # a patch of a routed wire, four offsets from the point before it
        if token == "RECT" and layer and index + 6 < len(statement) and statement[index + 6] == ")":
            x, y = last_point
            dx1, dy1, dx2, dy2 = (int(value) for value in statement[index + 2:index + 6])
            shapes.append((net, layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
            index += 7
            continue
        if token == "RECT" and layer:
            (a, b), index = points(statement, index + 1)
            shapes.append((net, layer, min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])))
            continue
        if token == "(" and layer:
            route, index = points(statement, index)
            last_point = route[-1]
            half = width // 2
            # special wires end at their points, so only their width is added
            for a, b in zip(route, route[1:]):
                across_x = half if a[0] == b[0] else 0
                across_y = half if a[1] == b[1] else 0
                shapes.append((net, layer, min(a[0], b[0]) - across_x, min(a[1], b[1]) - across_y,
                               max(a[0], b[0]) + across_x, max(a[1], b[1]) + across_y))
            while index < len(statement) and statement[index] in design.vias:
                x, y = route[-1]
                for via_layer, x1, y1, x2, y2 in design.vias[statement[index]]:
                    shapes.append((net, via_layer, x + x1, y + y1, x + x2, y + y2))
                index += 1
            continue
        index += 1


def read_special_net(design, statement):
    read_routes(design, statement[1], statement, 2, design.special_shapes)


def read_net(design, statement):
    connections = []
    index = 2
    while index < len(statement):
        if statement[index] == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
            connections.append((statement[index + 1], statement[index + 2]))
            index += 4
            continue
        if statement[index] == "+":
            break
        index += 1
    design.nets[statement[1]] = connections
    if "ROUTED" in statement[index:] or "FIXED" in statement[index:]:
        read_routes(design, statement[1], statement, index, design.wires)


def read_lef_macros(paths):
    """Size and class of each macro of the given LEF files, in microns."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "width": 0.0, "height": 0.0}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["width"] = float(words[1])
                    macros[name]["height"] = float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def read_lef_pins(paths):
    """Direction and use of each signal pin of each macro of the given LEF files."""
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    pins[macro][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    pins[macro][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return {macro: {name: pin for name, pin in found.items() if pin["use"] not in ("POWER", "GROUND")}
            for macro, found in pins.items()}


def read_settings(path, environment):
    """The plain 'set name value' lines of a Tcl settings file, and after them
    those of the configuration's own file that make names in
    PNR_GRADE_SETTINGS, as the layout stages read them."""
    settings = {}
    paths = [Path(path)]
    grade = environment.get("PNR_GRADE_SETTINGS", "")
    if grade:
        grade_path = Path(grade)
        if not grade_path.is_absolute():
            grade_path = Path(path).resolve().parent.parent / grade_path
        if not grade_path.exists():
            raise FileNotFoundError(f"PNR_GRADE_SETTINGS names {grade}, which is not there")
        paths.append(grade_path)
    for settings_path in paths:
        with open(settings_path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
                if not match:
                    continue
                name, value = match.groups()
                value = re.sub(r"\$::env\((\w+)\)", lambda found: environment.get(found.group(1), ""), value)
                value = re.sub(r"\$(\w+)", lambda found: str(settings.get(found.group(1), "")), value)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[name] = value
    return settings


def expand_ports(word):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", word)
    if not match:
        return [word]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_order(path):
    """Groups of (edge, from, to, ports) in the order of the pin file."""
    groups = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if words[0] == "edge":
                groups.append((words[1], float(words[2]), float(words[3]), []))
            else:
                groups[-1][3].extend(expand_ports(words[0]))
    return groups
