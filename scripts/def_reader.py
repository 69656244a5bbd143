"""DEF reader for the flow checks"""

import dataclasses
import pathlib
import re


@dataclasses.dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orientation: str = ""


@dataclasses.dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    use: str = "SIGNAL"
    layers: list = dataclasses.field(default_factory=list)
    x: float = 0.0
    y: float = 0.0
    placed: bool = False


@dataclasses.dataclass
class Design:
    units: int = 1000
    die: tuple = ()
    rows: list = dataclasses.field(default_factory=list)
    tracks: list = dataclasses.field(default_factory=list)
    components: dict = dataclasses.field(default_factory=dict)
    pins: dict = dataclasses.field(default_factory=dict)
    blockages: list = dataclasses.field(default_factory=list)
    nets: dict = dataclasses.field(default_factory=dict)
    special_layers: dict = dataclasses.field(default_factory=dict)


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        raise ValueError(f"the DEF has no {name} section")
    return match.group(1)


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read(path):
    text = pathlib.Path(path).read_text()
    design = Design()
    design.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / design.units

    # Die, rows and tracks
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design.die = tuple(int(value) * scale for value in die.groups())
    for name, site, x, y, orientation, count, step in re.findall(
            r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        design.rows.append((int(x) * scale, int(y) * scale, (int(x) + int(count) * int(step)) * scale))
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        design.tracks.append((layer, axis, int(start) * scale, int(step) * scale))

    # Components
    for item in statements(section(text, "COMPONENTS")):
        fields = item.split()
        component = Component(plain(fields[1]), fields[2])
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        if placed:
            component.status = placed.group(1)
            component.x = int(placed.group(2)) * scale
            component.y = int(placed.group(3)) * scale
            component.orientation = placed.group(4)
        design.components[component.name] = component

    # Pins, with the first port's layers and place
    for item in statements(section(text, "PINS")):
        fields = item.split()
        pin = Pin(plain(fields[1]), plain(re.search(r"\+\s+NET\s+(\S+)", item).group(1)))
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        pin.direction = direction.group(1) if direction else ""
        pin.use = use.group(1) if use else "SIGNAL"
        pin.layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if placed:
            pin.placed = True
            pin.x = int(placed.group(1)) * scale
            pin.y = int(placed.group(2)) * scale
        design.pins[pin.name] = pin

    # Placement blockages
    match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for item in statements(match.group(1)):
            if item.split()[1] != "PLACEMENT":
                continue
            soft = "+ SOFT" in item or "+ PARTIAL" in item
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                design.blockages.append((tuple(int(value) * scale for value in box), soft))

    # Signal nets as lists of (component or PIN, pin)
    # Read the connections ahead of the first '+', since routed wires follow it as coordinate pairs
    for item in statements(section(text, "NETS")):
        name = plain(item.split()[1])
        connections = re.split(r"\s\+\s", item, maxsplit=1)[0]
        design.nets[name] = [(plain(owner), plain(pin)) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                             if owner != "*"]

    # Layers that each supply net's wires use
    match = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if match:
        for item in statements(match.group(1)):
            name = plain(item.split()[1])
            design.special_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item))
    return design


def core_box(design):
    """The rows' extent, which is the core after rows are cut around macros."""
    if not design.rows:
        raise ValueError("the DEF has no rows")
    row_height = min(b[1] - a[1] for a, b in zip(sorted(design.rows, key=lambda row: row[1]),
                                                  sorted(design.rows, key=lambda row: row[1])[1:])
                     if b[1] > a[1])
    return (min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + row_height)


def lef_sizes(paths):
    """Sizes of the masters in LEF files."""
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            cls = re.search(r"CLASS\s+(\S+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)), cls.group(1) if cls else "")
    return sizes


def lef_pin_edge(path, master):
    """The edge of a macro's own outline on which its signal pins lie, before any flip."""
    text = pathlib.Path(path).read_text()
    body = re.search(rf"^MACRO\s+{re.escape(master)}(.*?)^END\s+{re.escape(master)}", text, re.S | re.M).group(1)
    width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    edges = set()
    for pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", pin[1]):
            continue
        for box in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin[1]):
            x1, y1, x2, y2 = (float(value) for value in box)
            if y1 <= 0.001:
                edges.add("bottom")
            elif y2 >= height - 0.001:
                edges.add("top")
            elif x1 <= 0.001:
                edges.add("left")
            elif x2 >= width - 0.001:
                edges.add("right")
            else:
                edges.add("inside")
    return edges
