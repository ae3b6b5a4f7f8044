"""LEF and DEF readers"""

import re
from dataclasses import dataclass, field
from pathlib import Path


class LayoutReadError(Exception):
    pass


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)  # pin: (use, [(layer, (x1, y1, x2, y2))])
    directions: dict = field(default_factory=dict)  # pin: INPUT, OUTPUT or INOUT


@dataclass
class Library:
    layers: list = field(default_factory=list)  # routing layers, bottom up
    sites: dict = field(default_factory=dict)  # site: (width, height)
    macros: dict = field(default_factory=dict)

    def level(self, layer):
        if layer not in self.layers:
            raise LayoutReadError(f"layer {layer} is no routing layer of the technology")
        return self.layers.index(layer)


def read_lefs(paths):
    library = Library()
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise LayoutReadError(f"missing LEF {path}")
        _read_lef(path.read_text(errors="replace"), library)
    if not library.layers:
        raise LayoutReadError("no routing layer in the LEF files: give the technology LEF")
    return library


def _read_lef(text, library):
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if re.search(r"TYPE\s+ROUTING", body):
            library.layers.append(name)
    for name, body in re.findall(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            library.sites[name] = (float(size.group(1)), float(size.group(2)))
    for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        macro = Macro(name)
        kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if not kind or not size:
            raise LayoutReadError(f"macro {name} has no CLASS or SIZE")
        macro.kind = kind.group(1)
        macro.width, macro.height = float(size.group(1)), float(size.group(2))
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
            use = re.search(r"USE\s+(\w+)", pin_body)
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            macro.directions[pin] = direction.group(1) if direction else "INOUT"
            shapes = []
            for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
                layer = None
                for line in port.splitlines():
                    found = re.match(r"\s*LAYER\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                    rect = re.match(r"\s*RECT\s+(?:MASK \d+ )?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if rect and layer:
                        shapes.append((layer, tuple(float(value) for value in rect.groups())))
            macro.pins[pin] = (use.group(1) if use else "SIGNAL", shapes)
        library.macros[name] = macro


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    use: str
    shapes: list  # (layer, (x1, y1, x2, y2)) in die coordinates, microns


@dataclass
class Design:
    units: int = 0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    special_wires: list = field(default_factory=list)  # (net, layer, width, (x1, y1, x2, y2))
    nets: dict = field(default_factory=dict)  # net: [(component or PIN, pin)]
    routed_layers: set = field(default_factory=set)

    def core(self):
        if not self.rows:
            raise LayoutReadError("the DEF has no rows, so its core is unknown")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


_ORIENT_TURN = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
                "W": (0, -1, 1, 0), "E": (0, 1, -1, 0), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def _section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return found.group(1) if found else None


def _statements(section):
    return [statement.strip() for statement in re.split(r";\s*\n", section) if statement.strip().startswith("-")]


def read_def(path, library):
    path = Path(path)
    if not path.is_file():
        raise LayoutReadError(f"missing DEF {path}")
    text = path.read_text(errors="replace")
    design = Design()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise LayoutReadError(f"{path} has no UNITS or DIEAREA")
    design.units = int(units.group(1))
    scale = 1.0 / design.units
    design.die = tuple(int(value) * scale for value in die.groups())

    for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, columns, lines, step_x, step_y = found.groups()
        if site not in library.sites:
            raise LayoutReadError(f"row site {site} is in no LEF")
        site_width = int(step_x) * scale if int(step_x) else library.sites[site][0]
        site_height = library.sites[site][1]
        x0, y0 = int(x) * scale, int(y) * scale
        design.rows.append((x0, y0, x0 + int(columns) * site_width, y0 + int(lines) * site_height))

    components = _section(text, "COMPONENTS")
    if components is None:
        raise LayoutReadError(f"{path} has no COMPONENTS")
    for statement in _statements(components):
        head = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        name, master = head.groups()
        if place:
            status, x, y, orient = place.groups()
            design.components[name] = Component(name, master, status, int(x) * scale, int(y) * scale, orient)
        else:
            design.components[name] = Component(name, master, "UNPLACED", 0.0, 0.0, "N")

    pins = _section(text, "PINS")
    if pins is None:
        raise LayoutReadError(f"{path} has no PINS")
    for statement in _statements(pins):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        shapes = []
        for port in re.split(r"\+\s+PORT", statement):
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                continue
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            a, b, c, d = _ORIENT_TURN[place.group(3)]
            for layer, *corners in re.findall(r"\+\s+LAYER\s+(\S+)\s+(?:MASK \d+ )?(?:SPACING \d+ )?"
                                              r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x1, y1, x2, y2 = map(int, corners)
                xs = [origin_x + a * x + b * y for x, y in ((x1, y1), (x2, y2))]
                ys = [origin_y + c * x + d * y for x, y in ((x1, y1), (x2, y2))]
                shapes.append((layer, (min(xs) * scale, min(ys) * scale, max(xs) * scale, max(ys) * scale)))
        design.pins[name] = Pin(name, net.group(1) if net else name, use.group(1) if use else "SIGNAL", shapes)

    blockages = _section(text, "BLOCKAGES")
    for statement in _statements(blockages or ""):
        if statement.startswith("- PLACEMENT"):
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                design.blockages.append(tuple(int(value) * scale for value in rect))

    special = _section(text, "SPECIALNETS")
    for statement in _statements(special or ""):
        net = re.match(r"-\s+(\S+)", statement).group(1)
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?"
                                               r"((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)(?:\s+(?!NEW\b)\w+)?)+)",
                                               statement):
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            if len(coordinates) < 2:
                continue
            (x1, y1), (x2, y2) = coordinates[0], coordinates[1]
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) * scale for value in (x1, y1, x2, y2))
            # Special wires end flush with their points
            half = int(width) * scale / 2
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            design.special_wires.append((net, layer, int(width) * scale, box))
        for layer, *rect in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+(?:\+\s+SHAPE\s+\w+\s+)?RECT\s+"
                                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            x1, y1, x2, y2 = (int(value) * scale for value in rect)
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            design.special_wires.append((net, layer, min(box[2] - box[0], box[3] - box[1]), box))

    nets = _section(text, "NETS")
    if nets is None:
        raise LayoutReadError(f"{path} has no NETS")
    for statement in _statements(nets):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        head = statement.split("+")[0]
        design.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            design.routed_layers.add(layer)
    return design


def macro_box(component, library):
    """Outline of a placed component in microns."""
    master = library.macros.get(component.master)
    if master is None:
        raise LayoutReadError(f"no LEF for {component.master} of {component.name}")
    turned = component.orient in ("W", "E", "FW", "FE")
    width, height = (master.height, master.width) if turned else (master.width, master.height)
    return (component.x, component.y, component.x + width, component.y + height)


def pin_centre(pin):
    if not pin.shapes:
        raise LayoutReadError(f"port {pin.name} has no placed shape")
    layer, (x1, y1, x2, y2) = pin.shapes[0]
    return layer, (x1 + x2) / 2, (y1 + y2) / 2


def instance_pin_centre(component, library, pin_name):
    """Centre of a macro pin's first shape on a placed component, in die microns."""
    master = library.macros[component.master]
    if pin_name not in master.pins or not master.pins[pin_name][1]:
        raise LayoutReadError(f"{component.master} has no shape for pin {pin_name}")
    layer, (x1, y1, x2, y2) = master.pins[pin_name][1][0]
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    a, b, c, d = _ORIENT_TURN[component.orient]
    turned_x, turned_y = a * x + b * y, c * x + d * y
    box_x = [a * px + b * py for px, py in ((0, 0), (master.width, master.height))]
    box_y = [c * px + d * py for px, py in ((0, 0), (master.width, master.height))]
    return layer, component.x + turned_x - min(box_x), component.y + turned_y - min(box_y)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6
