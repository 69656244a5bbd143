#!/usr/bin/env python3
"""Bus bits against routing tracks"""

import argparse
import fnmatch
import pathlib
import re
import sys

# Station flops and partition pins of each bus, and the partition port that gives its width
BUSES = {"partials": ("u_partial_*", "partial_*"), "broadcasts": ("u_broadcast_*", "broadcast_*")}
WIDTH_PORTS = {"partials": "partial_out", "broadcasts": "broadcast_in"}
STATION_DATA_PIN = "D"
STATION_OUTPUT_PINS = ("Q", "Q_N")
# Scan data and enable of the next flop in a chain, which take no bus data
SCAN_PINS = ("SCD", "SCE")
# Distance of the line east of the station band from the band's edge, in um
STATION_CLEARANCE = 10.0
ORIENTATIONS = ("N", "S", "FN", "FS", "E", "W", "FE", "FW")


class ReadError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise ReadError(f"{where}: '{token}' is not a number") from None


# LEF views

def read_lefs(paths):
    """Routing layers, via shapes and macros of a set of LEF files, in um."""
    layers, vias, masters = {}, {}, {}
    for path in paths:
        lines = pathlib.Path(path).read_text().splitlines()
        index = 0
        while index < len(lines):
            fields = lines[index].split()
            index += 1
            if not fields or fields[0].startswith("#"):
                continue
            keyword = fields[0].upper()
            where = f"{path}:{index}"
            if keyword == "LAYER" and len(fields) >= 2:
                index = read_layer(lines, index, fields[1], layers, where)
            elif keyword == "VIA" and len(fields) >= 2:
                index = read_via(lines, index, fields[1], vias, where)
            elif keyword == "MACRO" and len(fields) >= 2:
                index = read_macro(lines, index, fields[1], masters, where)
            elif keyword in ("VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE"):
                end = "END " + (fields[1] if keyword in ("VIARULE", "SITE", "NONDEFAULTRULE") else keyword)
                index = skip_to(lines, index, end, where)
    return layers, vias, masters


def skip_to(lines, index, end, where):
    while index < len(lines):
        if " ".join(lines[index].split()).upper() == end.upper():
            return index + 1
        index += 1
    raise ReadError(f"{where}: no '{end}'")


def read_layer(lines, index, name, layers, where):
    layer = {"name": name, "type": "", "direction": "", "pitch": 0.0, "width": 0.0, "spacing": None}
    table = False
    while index < len(lines):
        fields = lines[index].replace(";", " ; ").split()
        index += 1
        if not fields:
            continue
        if fields[0] == "END" and fields[1:2] == [name]:
            break
        if fields[0] == "TYPE":
            layer["type"] = fields[1]
        elif fields[0] == "DIRECTION":
            layer["direction"] = fields[1]
        elif fields[0] == "PITCH":
            layer["pitch"] = number(fields[1], where)
        elif fields[0] == "WIDTH" and len(fields) >= 2 and not table:
            layer["width"] = number(fields[1], where)
        elif fields[0] == "SPACING" and layer["spacing"] is None and fields[2:3] == [";"]:
            layer["spacing"] = number(fields[1], where)
        elif fields[0] == "SPACINGTABLE":
            table = True
        elif table and fields[0] == "WIDTH" and layer["spacing"] is None:
            layer["spacing"] = number(fields[2], where)
        if ";" in fields and fields[0] == "WIDTH" and table and fields[-1] == ";":
            table = False
    else:
        raise ReadError(f"{where}: layer {name} has no END")
    if layer["type"] == "ROUTING":
        if layer["direction"] not in ("HORIZONTAL", "VERTICAL") or layer["pitch"] <= 0 or layer["spacing"] is None:
            raise ReadError(f"{where}: routing layer {name} lacks a direction, pitch or spacing")
        layers[name] = layer
    return index


def read_shapes(fields, layer, shapes, where):
    """One geometry statement of a LEF pin, obstruction or via."""
    if fields[0] == "LAYER":
        return fields[1]
    if fields[0] == "RECT":
        values = [field for field in fields[1:] if field != ";"]
        if len(values) != 4 or layer is None:
            raise ReadError(f"{where}: cannot read '{' '.join(fields)}'")
        x1, y1, x2, y2 = (number(value, where) for value in values)
        shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        return layer
    if fields[0] in ("POLYGON", "PATH", "ITERATE", "VIA"):
        raise ReadError(f"{where}: {fields[0]} shapes are not read")
    return layer


def read_via(lines, index, name, vias, where):
    shapes, layer = [], None
    while index < len(lines):
        fields = lines[index].split()
        index += 1
        if not fields:
            continue
        if fields[0] == "END" and fields[1:2] == [name]:
            vias[name] = shapes
            return index
        if fields[0] in ("LAYER", "RECT", "POLYGON"):
            layer = read_shapes(fields, layer, shapes, f"{where} via {name}")
        elif fields[0] in ("VIARULE", "CUTSIZE", "LAYERS", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
            raise ReadError(f"{where}: generated LEF via {name} is not read")
    raise ReadError(f"{where}: via {name} has no END")


def read_macro(lines, index, name, masters, where):
    master = {"size": None, "class": "", "pins": {}, "obstructions": []}
    pin, layer, in_obstruction = None, None, False
    while index < len(lines):
        fields = lines[index].split()
        index += 1
        if not fields or fields[0].startswith("#"):
            continue
        place = f"{where} macro {name}"
        if fields[0] == "END":
            if fields[1:2] == [name]:
                if master["size"] is None:
                    raise ReadError(f"{place}: no SIZE")
                masters[name] = master
                return index
            if pin is not None and fields[1:2] == [pin]:
                pin = None
            in_obstruction = False
            layer = None
        elif fields[0] == "SIZE":
            master["size"] = (number(fields[1], place), number(fields[3], place))
        elif fields[0] == "CLASS" and pin is None and not in_obstruction:
            master["class"] = fields[1]
        elif fields[0] == "ORIGIN" and (number(fields[1], place) or number(fields[2], place)):
            raise ReadError(f"{place}: a non-zero ORIGIN is not read")
        elif fields[0] == "PIN" and pin is None and not in_obstruction:
            pin = fields[1]
            master["pins"][pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
        elif fields[0] == "OBS":
            in_obstruction = True
        elif pin is not None and fields[0] == "DIRECTION":
            master["pins"][pin]["direction"] = fields[1]
        elif pin is not None and fields[0] == "USE":
            master["pins"][pin]["use"] = fields[1]
        elif fields[0] in ("LAYER", "RECT", "POLYGON", "PATH", "ITERATE", "VIA"):
            if in_obstruction:
                layer = read_shapes(fields, layer, master["obstructions"], place)
            elif pin is not None:
                layer = read_shapes(fields, layer, master["pins"][pin]["shapes"], place)
    raise ReadError(f"{where}: macro {name} has no END")


# DEF layout

def def_statements(lines, start, section, where):
    """Statements of a DEF section as token lists with their first line number, and the index after END."""
    statements, tokens, first = [], [], None
    index = start
    while index < len(lines):
        fields = lines[index].split()
        index += 1
        if fields[:2] == ["END", section]:
            if tokens:
                raise ReadError(f"{where}:{first}: statement not ended before END {section}")
            return statements, index
        if not fields:
            continue
        if not tokens:
            first = index
            if fields[0] != "-":
                raise ReadError(f"{where}:{index}: cannot read '{lines[index - 1].strip()}' in {section}")
        tokens.extend(fields)
        if tokens[-1] == ";":
            statements.append((first, tokens[:-1]))
            tokens = []
    raise ReadError(f"{where}: section {section} has no END")


def read_point(tokens, position, previous, where):
    """A DEF point '( x y [extension] )', with '*' taken from the previous point."""
    if tokens[position] != "(":
        raise ReadError(f"{where}: expected '(' at '{tokens[position]}'")
    end = position + 1
    while end < len(tokens) and tokens[end] != ")":
        end += 1
    values = tokens[position + 1:end]
    if end == len(tokens) or len(values) not in (2, 3):
        raise ReadError(f"{where}: cannot read point '{' '.join(tokens[position:end + 1])}'")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise ReadError(f"{where}: '*' without a previous point")
            point.append(previous[axis])
        else:
            point.append(number(value, where))
    return tuple(point), end + 1


def read_route(tokens, position, routing_layers, via_names, special, where):
    """One wire path after ROUTED or NEW: segments and vias, up to the next NEW, '+' or the end."""
    layer = tokens[position]
    if layer not in routing_layers:
        raise ReadError(f"{where}: unknown layer '{layer}'")
    position += 1
    width = None
    if special:
        width = number(tokens[position], where)
        position += 1
    segments, vias, previous, after_via = [], [], None, False
    while position < len(tokens):
        token = tokens[position]
        if token == "NEW" or (token == "+" and not special):
            break
        if token == "+":
            option = tokens[position + 1] if position + 1 < len(tokens) else ""
            if option in ("SHAPE", "STYLE", "MASK"):
                position += 3
                continue
            break
        if token in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            position += 1 if token == "TAPER" else 2
            continue
        if token == "(":
            if after_via:
                raise ReadError(f"{where}: a path that goes on past a via is not read")
            point, position = read_point(tokens, position, previous, where)
            if previous is not None:
                segments.append((layer, width, previous, point))
            previous = point
            continue
        if token == "RECT":
            if tokens[position + 1:position + 2] != ["("] or tokens[position + 6:position + 7] != [")"]:
                raise ReadError(f"{where}: cannot read a RECT patch")
            position += 7
            continue
        if token == "VIRTUAL":
            previous, position = read_point(tokens, position + 1, previous, where)
            continue
        if token in via_names:
            if previous is None:
                raise ReadError(f"{where}: via {token} without a point")
            vias.append((token, previous))
            after_via = True
            position += 1
            continue
        raise ReadError(f"{where}: cannot read '{token}' in a route")
    return segments, vias, position


def read_net(first, tokens, routing_layers, via_names, special, where):
    """Connections, wire segments and vias of one DEF net."""
    name = plain(tokens[1])
    place = f"{where}:{first} net {name}"
    position, pins, segments, vias = 2, [], [], []
    while position < len(tokens) and tokens[position] == "(":
        end = tokens.index(")", position)
        fields = tokens[position + 1:end]
        if len(fields) < 2:
            raise ReadError(f"{place}: cannot read connection '{' '.join(tokens[position:end + 1])}'")
        if fields[0] != "*":
            pins.append((plain(fields[0]), plain(fields[1])))
        position = end + 1
    while position < len(tokens):
        if tokens[position] != "+":
            raise ReadError(f"{place}: cannot read '{tokens[position]}'")
        keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            position += 2
            while True:
                found, placed, position = read_route(tokens, position, routing_layers, via_names, special, place)
                segments += found
                vias += placed
                if position < len(tokens) and tokens[position] == "NEW":
                    position += 1
                    continue
                break
        elif keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "VOLTAGE", "ORIGINAL"):
            position += 3
        else:
            raise ReadError(f"{place}: cannot read '+ {keyword}'")
    return name, pins, segments, vias


def generated_via(tokens, where):
    """Metal shapes of a DEF via built from a via rule."""
    options = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "+":
            raise ReadError(f"{where}: cannot read '{tokens[position]}'")
        keyword = tokens[position + 1]
        counts = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                  "ORIGIN": 2, "OFFSET": 4}
        if keyword not in counts:
            raise ReadError(f"{where}: '+ {keyword}' is not read in a via")
        options[keyword] = tokens[position + 2:position + 2 + counts[keyword]]
        position += 2 + counts[keyword]
    for needed in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
        if needed not in options:
            raise ReadError(f"{where}: via has no {needed}")
    cut_x, cut_y = (number(value, where) for value in options["CUTSIZE"])
    space_x, space_y = (number(value, where) for value in options["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (number(value, where) for value in options["ENCLOSURE"])
    rows, columns = (int(number(value, where)) for value in options["ROWCOL"])
    origin_x, origin_y = (number(value, where) for value in options.get("ORIGIN", ["0", "0"]))
    offsets = [number(value, where) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    bottom, _, top = options["LAYERS"]
    shapes = []
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, (bottom_x, bottom_y), offsets[:2]), (top, (top_x, top_y), offsets[2:])):
        centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
        half_x, half_y = width / 2 + enclose_x, height / 2 + enclose_y
        shapes.append((layer, centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
    return shapes


def read_def(path, routing_layers, lef_vias):
    """Die, tracks, regions, components, supply shapes and signal nets of a routed DEF, in um."""
    where = str(path)
    lines = pathlib.Path(path).read_text().splitlines()
    layout = {"units": None, "die": None, "tracks": [], "regions": {}, "components": {}, "special": [],
              "special_vias": [], "nets": {}, "sections": set()}
    vias = {name: shapes for name, shapes in lef_vias.items()}
    skipped = ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "PINS", "BLOCKAGES", "GROUPS", "PINPROPERTIES", "FILLS",
               "STYLES", "SCANCHAINS")
    index = 0
    while index < len(lines):
        fields = lines[index].split()
        index += 1
        if not fields or fields[0].startswith("#"):
            continue
        keyword = fields[0]
        if keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "ROW", "GCELLGRID", "TECHNOLOGY"):
            continue
        if keyword == "END" and fields[1:] == ["DESIGN"]:
            layout["sections"].add("END DESIGN")
            break
        if keyword == "UNITS":
            layout["units"] = number(fields[3], f"{where}:{index}")
        elif keyword == "DIEAREA":
            values = [number(value, f"{where}:{index}") for value in fields if value not in ("DIEAREA", "(", ")", ";")]
            if len(values) != 4:
                raise ReadError(f"{where}:{index}: only a rectangular die is read")
            layout["die"] = values
        elif keyword == "TRACKS":
            pattern = r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ([\w ]+) ;"
            match = re.fullmatch(pattern, " ".join(fields))
            if match is None:
                raise ReadError(f"{where}:{index}: cannot read '{lines[index - 1].strip()}'")
            for layer in match.group(5).split():
                layout["tracks"].append((layer, match.group(1), int(match.group(2)), int(match.group(3)),
                                         int(match.group(4))))
        elif keyword in skipped:
            index = skip_to(lines, index, f"END {keyword}", where)
        elif keyword == "VIAS":
            statements, index = def_statements(lines, index, "VIAS", where)
            for first, tokens in statements:
                name = tokens[1]
                if "RECT" in tokens or "POLYGON" in tokens:
                    shapes = []
                    for match in re.finditer(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", " ".join(tokens)):
                        x1, y1, x2, y2 = (number(value, f"{where}:{first}") for value in match.groups()[1:])
                        shapes.append((match.group(1), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    if "POLYGON" in tokens or not shapes:
                        raise ReadError(f"{where}:{first}: cannot read via {name}")
                    vias[name] = [(layer, *(value / layout["units"] for value in box)) for layer, *box in shapes]
                else:
                    vias[name] = [(layer, *(value / layout["units"] for value in box))
                                  for layer, *box in generated_via(tokens[2:], f"{where}:{first}")]
            layout["sections"].add("VIAS")
        elif keyword == "REGIONS":
            statements, index = def_statements(lines, index, "REGIONS", where)
            for first, tokens in statements:
                text = " ".join(tokens)
                boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if not boxes:
                    raise ReadError(f"{where}:{first}: cannot read region {tokens[1]}")
                layout["regions"][tokens[1]] = [tuple(int(value) for value in box) for box in boxes]
        elif keyword == "COMPONENTS":
            statements, index = def_statements(lines, index, "COMPONENTS", where)
            for first, tokens in statements:
                text = " ".join(tokens)
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if len(tokens) < 3 or match is None or match.group(3) not in ORIENTATIONS:
                    raise ReadError(f"{where}:{first}: component {tokens[1]} is not placed or cannot be read")
                layout["components"][plain(tokens[1])] = (tokens[2], int(match.group(1)), int(match.group(2)),
                                                          match.group(3))
            layout["sections"].add("COMPONENTS")
        elif keyword in ("SPECIALNETS", "NETS"):
            statements, index = def_statements(lines, index, keyword, where)
            special = keyword == "SPECIALNETS"
            for first, tokens in statements:
                name, pins, segments, placed = read_net(first, tokens, routing_layers, vias, special, where)
                if special:
                    layout["special"] += segments
                    layout["special_vias"] += placed
                else:
                    layout["nets"][name] = (pins, segments)
            layout["sections"].add(keyword)
        else:
            raise ReadError(f"{where}:{index}: cannot read '{lines[index - 1].strip()}'")
    for needed in ("END DESIGN", "COMPONENTS", "SPECIALNETS", "NETS"):
        if needed not in layout["sections"]:
            raise ReadError(f"{where}: the DEF has no {needed}")
    if layout["units"] is None or layout["die"] is None or not layout["tracks"]:
        raise ReadError(f"{where}: the DEF has no UNITS, DIEAREA or TRACKS")
    layout["vias"] = vias
    scale_def(layout)
    return layout


def scale_def(layout):
    """Database units to um everywhere except the via shapes, which are read in um already."""
    scale = 1.0 / layout["units"]
    layout["die"] = [value * scale for value in layout["die"]]
    layout["tracks"] = [(layer, axis, start * scale, count, step * scale)
                        for layer, axis, start, count, step in layout["tracks"]]
    layout["regions"] = {name: [tuple(value * scale for value in box) for box in boxes]
                         for name, boxes in layout["regions"].items()}
    layout["components"] = {name: (master, x * scale, y * scale, orientation)
                            for name, (master, x, y, orientation) in layout["components"].items()}
    layout["special"] = [(layer, width * scale, (a[0] * scale, a[1] * scale), (b[0] * scale, b[1] * scale))
                         for layer, width, a, b in layout["special"]]
    layout["special_vias"] = [(name, (x * scale, y * scale)) for name, (x, y) in layout["special_vias"]]
    layout["nets"] = {name: (pins, [(layer, (a[0] * scale, a[1] * scale), (b[0] * scale, b[1] * scale))
                                    for layer, _, a, b in segments])
                      for name, (pins, segments) in layout["nets"].items()}


# Geometry

def place_box(box, size, x, y, orientation):
    """A box of a macro's own outline, placed with its DEF orientation."""
    width, height = size
    x1, y1, x2, y2 = box
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        mapped = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
                  "E": (py, width - px), "W": (height - py, px), "FE": (py, px), "FW": (height - py, width - px)}
        corners.append(mapped[orientation])
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def pin_position(layout, masters, owner, pin):
    """Centre of a component pin's first shape."""
    master, x, y, orientation = layout["components"][owner]
    shapes = masters[master]["pins"].get(pin, {}).get("shapes")
    if not shapes:
        raise ReadError(f"pin {owner}/{pin} has no shape in the LEF of {master}")
    x1, y1, x2, y2 = place_box(shapes[0][1:], masters[master]["size"], x, y, orientation)
    return ((x1 + x2) / 2, (y1 + y2) / 2)


def blockages(layout, masters, signal_layers):
    """Metal that signal routing cannot use: macro pins and obstructions, supply straps and supply vias."""
    shapes = {layer: [] for layer in signal_layers}
    kept = {name: [shape for shape in master["obstructions"] if shape[0] in shapes] +
                  [shape for pin in master["pins"].values() for shape in pin["shapes"] if shape[0] in shapes]
            for name, master in masters.items()}
    for master, x, y, orientation in layout["components"].values():
        if master not in masters:
            raise ReadError(f"no LEF gives master {master}")
        for layer, *box in kept[master]:
            shapes[layer].append(place_box(box, masters[master]["size"], x, y, orientation))
    for layer, width, a, b in layout["special"]:
        if layer not in shapes:
            continue
        half = width / 2
        shapes[layer].append((min(a[0], b[0]) - half, min(a[1], b[1]) - half,
                              max(a[0], b[0]) + half, max(a[1], b[1]) + half))
    for name, (x, y) in layout["special_vias"]:
        for layer, x1, y1, x2, y2 in layout["vias"][name]:
            if layer in shapes:
                shapes[layer].append((x + x1, y + y1, x + x2, y + y2))
    return shapes


# Bus hops

def pin_direction(layout, masters, owner, pin):
    if owner == "PIN":
        return ""
    component = layout["components"].get(owner)
    if component is None:
        raise ReadError(f"net pin {owner}/{pin} names no component")
    view = masters[component[0]]["pins"].get(pin)
    if view is None:
        raise ReadError(f"master {component[0]} has no pin {pin}")
    return view["direction"]


def repeater(master):
    """Input and output pin of a cell with exactly one signal input and one signal output, else None."""
    if master["class"] == "BLOCK":
        return None
    signals = [(name, view["direction"]) for name, view in master["pins"].items()
               if view["use"] not in ("POWER", "GROUND")]
    inputs = [name for name, kind in signals if kind == "INPUT"]
    outputs = [name for name, kind in signals if kind == "OUTPUT"]
    if len(inputs) == 1 and len(outputs) == 1 and len(signals) == 2:
        return inputs[0], outputs[0]
    return None


def bus_hops(layout, masters, partition_master):
    """Every bus bit from one register or partition pin to the next, through repeaters."""
    components = layout["components"]
    net_of, driver_of = {}, {}
    for name, (pins, _) in layout["nets"].items():
        for owner, pin in pins:
            net_of[(owner, pin)] = name
            if pin_direction(layout, masters, owner, pin) == "OUTPUT":
                driver_of[name] = (owner, pin)

    def master_of(owner):
        return masters[components[owner][0]]

    def bus_of(owner, pin):
        for bus, (stations, ports) in BUSES.items():
            if fnmatch.fnmatchcase(owner, stations):
                return bus
            if components[owner][0] == partition_master and fnmatch.fnmatchcase(pin, ports):
                return bus
        return None

    # Launch from partition bus outputs, station outputs and whatever drives the stations, behind its repeaters
    launches = set()
    for owner, (master, *_) in components.items():
        if master == partition_master:
            launches.update((owner, pin) for pin, view in masters[master]["pins"].items()
                            if view["direction"] == "OUTPUT" and bus_of(owner, pin) and (owner, pin) in net_of)
        elif any(fnmatch.fnmatchcase(owner, stations) for stations, _ in BUSES.values()):
            launches.update((owner, pin) for pin in STATION_OUTPUT_PINS if (owner, pin) in net_of)
            source = driver_of.get(net_of.get((owner, STATION_DATA_PIN)))
            while source is not None and source[0] != "PIN" and repeater(master_of(source[0])):
                source = driver_of.get(net_of.get((source[0], repeater(master_of(source[0]))[0])))
            if source is None:
                raise ReadError(f"nothing drives the data pin of station flop {owner}")
            launches.add(source)

    # Follow each launch through repeaters to the pins that take its data
    hops = []
    for launch in sorted(launches):
        nets, ends, buses = [], [], {bus_of(*launch)}
        waiting = [net_of[launch]]
        while waiting:
            net = waiting.pop()
            nets.append(net)
            for owner, pin in layout["nets"][net][0]:
                if (owner, pin) == driver_of.get(net):
                    continue
                if owner == "PIN":
                    raise ReadError(f"bus net {net} reaches the top port {pin}")
                master = master_of(owner)
                through = repeater(master)
                if through and pin == through[0]:
                    if (owner, through[1]) in net_of:
                        waiting.append(net_of[(owner, through[1])])
                    continue
                diode = not any(view["direction"] == "OUTPUT" for view in master["pins"].values())
                if pin in SCAN_PINS or diode or master["pins"][pin]["direction"] != "INPUT":
                    continue
                ends.append((owner, pin))
                buses.add(bus_of(owner, pin))
        buses.discard(None)
        if not ends:
            continue
        if len(buses) != 1:
            raise ReadError(f"the bit from {launch[0]}/{launch[1]} belongs to {sorted(buses) or 'no bus'}")
        points = [pin_position(layout, masters, *launch)] + [pin_position(layout, masters, *end) for end in ends]
        hops.append({"bus": buses.pop(), "launch": launch, "ends": ends, "nets": nets, "points": points})
    return hops


# Cut lines

def off_grid(value, units):
    """Half a database unit off the grid, so that no wire end or track lies on the line."""
    return (round(value * units) + 0.5) / units


def cut_lines(layout, masters, partition_master, pin_widths):
    """A line across each bus segment: name, axis, position, span along the line and the plan's bits."""
    components = layout["components"]
    partitions = {name: (x, y, orientation) for name, (master, x, y, orientation) in components.items()
                  if master == partition_master}
    if len(partitions) != 4:
        raise ReadError(f"found {len(partitions)} partitions of {partition_master}, not 4")
    width, height = masters[partition_master]["size"]
    west = min(x for x, _, _ in partitions.values())
    east = max(x for x, _, _ in partitions.values())
    south = min(y for _, y, _ in partitions.values())
    north = max(y for _, y, _ in partitions.values())
    strip = east + width
    centre = (south + height + north) / 2
    bits = pin_widths["partials"] + pin_widths["broadcasts"]

    # Find the bus pin band of each row on the partitions' side edges
    pin_bands = {"north": [], "south": []}
    for x, y, orientation in partitions.values():
        row = "north" if y > centre else "south"
        for pin, view in masters[partition_master]["pins"].items():
            if any(fnmatch.fnmatchcase(pin, pattern) for _, pattern in BUSES.values()):
                box = place_box(view["shapes"][0][1:], (width, height), x, y, orientation)
                pin_bands[row] += [box[1], box[3]]

    # Find the station band of each row
    stations = {}
    for name, boxes in layout["regions"].items():
        if name.startswith("stations_"):
            stations["north" if boxes[0][1] >= centre - 0.001 else "south"] = boxes[0]
    if sorted(stations) != ["north", "south"]:
        raise ReadError(f"found station regions for rows {sorted(stations)}, not one for each row")
    band_west = min(box[0] for box in stations.values())
    band_east = max(box[2] for box in stations.values())

    # Find the SRAM that leaves the narrowest column beside it
    srams = [place_box((0, 0, *masters[master]["size"]), masters[master]["size"], x, y, orientation)
             for master, x, y, orientation in components.values()
             if masters[master]["class"] == "BLOCK" and master != partition_master]
    if not srams:
        raise ReadError("found no SRAM in the strip")
    widest = min(srams, key=lambda box: box[0])

    def line(value):
        return off_grid(value, layout["units"])

    cuts = []
    for row in ("north", "south"):
        low, high = min(pin_bands[row]), max(pin_bands[row])
        cuts.append((f"Vertical channel, {row} row", "x", line((west + width + east) / 2), low, high, bits))
    for row in ("north", "south"):
        low, high = min(pin_bands[row]), max(pin_bands[row])
        cuts.append((f"Strip west edge, {row} row", "x", line(strip + 0.5), low, high, 2 * bits))
    for row in ("north", "south"):
        box = stations[row]
        cuts.append((f"Station band west edge, {row} row", "x", line(band_west - 0.5), box[1], box[3], 2 * bits))

    # Cells that straddle the band's east edge reach their pins across it, so the line stands clear of them.
    low = min(box[1] for box in stations.values())
    high = max(box[3] for box in stations.values())
    cuts.append(("Station band to combiner and steering", "x", line(band_east + STATION_CLEARANCE), low, high,
                 None))
    cuts.append(("Strip centre line", "y", line(centre), strip, layout["die"][2], None))
    cuts.append(("Strip beside the SRAM stack", "y", line((widest[1] + widest[3]) / 2), strip,
                 layout["die"][2], None))
    return cuts


def crossing(axis, position, low, high, a, b):
    """Whether a wire from a to b crosses a line, x = position (axis x) or y = position, between low and high."""
    across, along = (0, 1) if axis == "x" else (1, 0)
    if not min(a[across], b[across]) < position < max(a[across], b[across]):
        return False
    return low <= a[along] <= high


def free_tracks(layout, shapes, routing_layers, cut, layer):
    """Tracks of a layer that run across a cut line within its span, less those that metal blocks there."""
    _, axis, position, low, high, _ = cut
    track_axis = "Y" if axis == "x" else "X"
    view = routing_layers[layer]
    keep = view["spacing"] + view["width"] / 2
    blocked = []
    for box in shapes[layer]:
        across = (box[0], box[2]) if axis == "x" else (box[1], box[3])
        along = (box[1], box[3]) if axis == "x" else (box[0], box[2])
        if across[0] - keep < position < across[1] + keep and along[1] + keep > low and along[0] - keep < high:
            blocked.append((along[0] - keep, along[1] + keep))
    blocked.sort()
    total = free = 0
    for name, axis_of, start, count, step in layout["tracks"]:
        if name != layer or axis_of != track_axis:
            continue
        first = max(0, int((low - start) / step) - 1)
        last = min(count - 1, int((high - start) / step) + 1)
        for index in range(first, last + 1):
            track = start + index * step
            if not low <= track <= high:
                continue
            total += 1
            if not any(a < track < b for a, b in blocked):
                free += 1
    return total, free


# Report

def measure(layout, masters, routing_layers, signal_layers, partition_master, pin_widths):
    shapes = blockages(layout, masters, signal_layers)
    hops = bus_hops(layout, masters, partition_master)
    cuts = cut_lines(layout, masters, partition_master, pin_widths)
    bus_nets = {net: hop for hop in hops for net in hop["nets"]}
    results = []
    for cut in cuts:
        name, axis, position, low, high, plan = cut
        across = 0 if axis == "x" else 1
        along = 1 - across

        # Count the bits whose ends lie on both sides, with some end level with the span
        needed = {"partials": 0, "broadcasts": 0}
        for hop in hops:
            sides = {point[across] < position for point in hop["points"]}
            level = min(point[along] for point in hop["points"]) <= high and \
                max(point[along] for point in hop["points"]) >= low
            if len(sides) == 2 and level:
                needed[hop["bus"]] += 1

        # Count the routed wires across the line, per layer, and the bus bits among them
        wires = {layer: [0, 0] for layer in signal_layers}
        bits_across = set()
        for net, (_, segments) in layout["nets"].items():
            hop = bus_nets.get(net)
            for layer, a, b in segments:
                if layer in wires and crossing(axis, position, low, high, a, b):
                    wires[layer][1] += 1
                    if hop is not None:
                        wires[layer][0] += 1
                        bits_across.add(id(hop))
        rows = []
        for layer in signal_layers:
            preferred = (routing_layers[layer]["direction"] == "HORIZONTAL") == (axis == "x")
            total, free = free_tracks(layout, shapes, routing_layers, cut, layer) if preferred else (0, 0)
            rows.append({"layer": layer, "preferred": preferred, "tracks": total, "free": free,
                         "bus": wires[layer][0], "all": wires[layer][1]})
        results.append({"cut": cut, "plan": plan, "bits": needed, "rows": rows, "bits_across": len(bits_across)})
    return hops, results


def table_lines(results, run, source):
    lines = [f".. Generated by scripts/bus_tracks.py from {source} of run {run}. Rerun the script to change it.",
             "",
             ".. list-table::",
             "   :header-rows: 1",
             ""]
    header = ["Segment", "Plan bits", "Partial bits", "Broadcast bits", "Layer", "Tracks", "Bus wires", "All wires",
              "Use"]
    lines += [("   * - " if index == 0 else "     - ") + cell for index, cell in enumerate(header)]
    for result in results:
        name, axis, position, low, high, plan = result["cut"]
        where = f"x = {position:.1f} um, y {low:.1f} to {high:.1f} um" if axis == "x" else \
            f"y = {position:.1f} um, x {low:.1f} to {high:.1f} um"
        first = [f"{name} ({where})", f"{plan:,}" if plan is not None else "by placement",
                 f"{result['bits']['partials']:,}", f"{result['bits']['broadcasts']:,}"]

        # Give a row to each layer that runs across the line, then to the wrong way and to the sum
        shown = [row for row in result["rows"] if row["preferred"]]
        wrong = [row for row in result["rows"] if not row["preferred"] and row["all"]]
        entries = [(row["layer"], row["free"], row["bus"], row["all"]) for row in shown]
        if wrong:
            entries.append(("other layers, wrong way", None, sum(row["bus"] for row in wrong),
                            sum(row["all"] for row in wrong)))
        entries.append(("all", sum(row["free"] for row in shown), sum(row["bus"] for row in result["rows"]),
                        sum(row["all"] for row in result["rows"])))
        for index, (layer, tracks, bus, every) in enumerate(entries):
            cells = first if index == 0 else ["", "", "", ""]
            use = f"{100.0 * every / tracks:.0f}%" if tracks else ""
            cells = cells + [layer, f"{tracks:,}" if tracks is not None else "", f"{bus:,}", f"{every:,}", use]
            lines += [(("   * - " if column == 0 else "     - ") + cell).rstrip() for column, cell in enumerate(cells)]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, nargs="+", type=pathlib.Path,
                        help="the technology LEF first, then the cells', SRAMs' and partition's")
    parser.add_argument("--partition", default="beam_partition")
    parser.add_argument("--layers", default="Metal2-TopMetal1", help="the top's signal routing layers")
    parser.add_argument("--run", required=True, help="the run that made the layout, for the table's title line")
    parser.add_argument("--out", type=pathlib.Path, help="the RST table to write")
    args = parser.parse_args()

    try:
        # Read the views and the layout
        for path in [args.def_file] + args.lef:
            if not path.is_file():
                raise ReadError(f"{path} does not exist")
        routing_layers, lef_vias, masters = read_lefs(args.lef)
        if args.partition not in masters:
            raise ReadError(f"no LEF gives the partition {args.partition}")
        print(f"bus tracks: {len(routing_layers)} routing layers and {len(masters)} masters "
              f"from {len(args.lef)} LEF files")
        layout = read_def(args.def_file, routing_layers, lef_vias)
        print(f"bus tracks: {len(layout['components'])} components and {len(layout['nets'])} nets "
              f"from {args.def_file}")

        # Take the bus widths from the partition's ports
        pin_widths = {bus: sum(1 for pin in masters[args.partition]["pins"] if pin.startswith(port + "["))
                      for bus, port in WIDTH_PORTS.items()}
        if not all(pin_widths.values()):
            raise ReadError(f"the partition has no bus pins: {pin_widths}")
        print(f"bus tracks: {pin_widths['partials']} partial and {pin_widths['broadcasts']} broadcast bits a partition")

        bottom, _, top = args.layers.partition("-")
        names = list(routing_layers)
        if bottom not in names or top not in names:
            raise ReadError(f"the technology LEF has no routing layers {args.layers}")
        signal_layers = names[names.index(bottom):names.index(top) + 1]
        hops, results = measure(layout, masters, routing_layers, signal_layers, args.partition, pin_widths)
    except (ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"bus tracks: FAIL the count could not run: {error}")
        sys.exit(2)

    by_bus = {bus: sum(1 for hop in hops if hop["bus"] == bus) for bus in BUSES}
    print(f"bus tracks: {len(hops)} bus bits between registers ({by_bus['partials']} partial, "
          f"{by_bus['broadcasts']} broadcast)")

    # Judge each segment by its tracks
    failed = 0
    for result in results:
        name = result["cut"][0]
        bits = max(sum(result["bits"].values()), result["plan"] or 0)
        free = sum(row["free"] for row in result["rows"] if row["preferred"])
        layers = ", ".join(f"{row['layer']} {row['free']} free of {row['tracks']}, {row['all']} used "
                           f"({row['bus']} bus)" for row in result["rows"] if row["preferred"])
        wrong = sum(row["all"] for row in result["rows"] if not row["preferred"])
        verdict = "PASS" if bits <= free else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {name}: {bits} bits against {free} tracks ({layers}, {wrong} wires the wrong way), "
              f"{result['bits_across']} bus bits routed across")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(table_lines(results, args.run, args.def_file)) + "\n")
        print(f"bus tracks: table written to {args.out}")
    if failed:
        print(f"bus tracks: FAIL {failed} segments have more bits than tracks")
        sys.exit(1)
    print("bus tracks: PASS every segment has a track for each bit")


if __name__ == "__main__":
    main()
