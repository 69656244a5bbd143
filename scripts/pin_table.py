#!/usr/bin/env python3
"""Pin table of a final layout"""

import argparse
import collections
import hashlib
import pathlib
import re
import sys

# A pin within this distance of a die edge, in um, stands on that edge
EDGE_TOLERANCE = 1.0
# A gap wider than this, in um, between two pins of one bus on one edge starts a new group
GROUP_GAP = 50.0
SIDES = ("north", "east", "south", "west", "inside")
# DEF orientations as maps of a shape's corner relative to the pin's place
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
LAYER_OPTIONS = r"(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\S+)*"


class LayoutError(Exception):
    pass


def number(value):
    text = f"{value:,.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def read_def(path):
    """Die box and pins of a DEF, in database units."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise LayoutError("the DEF gives no UNITS DISTANCE MICRONS")
    die = re.search(r"^\s*DIEAREA((?:\s*" + POINT + r")+)\s*;", text, re.M)
    if die is None:
        raise LayoutError("the DEF gives no DIEAREA")
    corners = [(int(x), int(y)) for x, y in re.findall(POINT, die.group(1))]
    if len(corners) != 2:
        raise LayoutError(f"the die is a polygon of {len(corners)} points, not a rectangle")
    die_box = (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
               max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))

    # Read every pin statement, and fail on any that does not parse
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
    if section is None:
        raise LayoutError("the DEF has no PINS section")
    declared = int(section.group(1))
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if declared == 0 or not statements:
        raise LayoutError("the DEF has no pins")
    if len(statements) != declared:
        raise LayoutError(f"the PINS section declares {declared} pins and holds {len(statements)} statements")
    pins = [read_pin(statement) for statement in statements]
    return int(units.group(1)), die_box, pins


def read_pin(statement):
    header = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
    if header is None:
        raise LayoutError(f"a pin statement does not parse: '{statement[:80]}'")
    name = header.group(1).replace("\\", "")
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
    use = re.search(r"\+\s+USE\s+(\S+)", statement)
    pin = {"name": name, "direction": direction.group(1) if direction else "",
           "use": use.group(1) if use else "SIGNAL", "shapes": []}

    # Place each port's shapes
    chunks = re.split(r"\+\s+PORT\b", statement)
    ports = chunks[1:] if len(chunks) > 1 else chunks
    for port in ports:
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+" + POINT + r"\s+(\S+)", port)
        shapes = [(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in
                  re.findall(r"\+\s+LAYER\s+(\S+)" + LAYER_OPTIONS + r"\s+" + POINT + r"\s*" + POINT, port)]
        for layer, points in re.findall(r"\+\s+POLYGON\s+(\S+)" + LAYER_OPTIONS + r"((?:\s*" + POINT + r")+)", port):
            corners = [(int(x), int(y)) for x, y in re.findall(POINT, points)]
            shapes.append((layer, min(x for x, _ in corners), min(y for _, y in corners),
                           max(x for x, _ in corners), max(y for _, y in corners)))
        if not shapes:
            raise LayoutError(f"pin {name} has a port without a LAYER or POLYGON shape")
        if place is None:
            raise LayoutError(f"pin {name} is not placed")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation not in ORIENTATIONS:
            raise LayoutError(f"pin {name} has the unknown orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in shapes:
            corners = [turn(x1, y1), turn(x2, y2)]
            pin["shapes"].append((layer, origin_x + min(x for x, _ in corners), origin_y + min(y for _, y in corners),
                                  origin_x + max(x for x, _ in corners), origin_y + max(y for _, y in corners)))
    return pin


def place_pins(pins, die_box, units):
    """Side and position along the edge of every pin, failing on one outside the die."""
    tolerance = EDGE_TOLERANCE * units
    for pin in pins:
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if x1 < die_box[0] or y1 < die_box[1] or x2 > die_box[2] or y2 > die_box[3]:
                raise LayoutError(f"pin {pin['name']} has a {layer} shape ({number(x1 / units)}, {number(y1 / units)}) "
                                  f"to ({number(x2 / units)}, {number(y2 / units)}) outside the die")
        x1 = min(shape[1] for shape in pin["shapes"])
        y1 = min(shape[2] for shape in pin["shapes"])
        x2 = max(shape[3] for shape in pin["shapes"])
        y2 = max(shape[4] for shape in pin["shapes"])
        distances = {"north": die_box[3] - y2, "east": die_box[2] - x2, "south": y1 - die_box[1], "west": x1 - die_box[0]}
        side = min(distances, key=distances.get)
        pin["side"] = side if distances[side] <= tolerance else "inside"
        along_x = pin["side"] in ("north", "south", "inside")
        pin["position"] = (x1 + x2) / 2 if along_x else (y1 + y2) / 2
        pin["layers"] = sorted({shape[0] for shape in pin["shapes"]})


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def index_ranges(indices):
    """Bus indices as Verilog ranges, highest first."""
    if indices == [None]:
        return ""
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    parts = [f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs)]
    return "[" + ", ".join(parts) + "]"


def spacing_text(positions, units):
    """The most common spacing between neighbours, and the others."""
    gaps = [round(b - a) for a, b in zip(positions, positions[1:])]
    if not gaps:
        return ""
    counts = collections.Counter(gaps)
    common = counts.most_common(1)[0][0]
    others = sorted(gap for gap in counts if gap != common)
    if not others:
        return number(common / units)
    if len(others) == 1:
        count = counts[others[0]]
        return f"{number(common / units)} ({count} {'gap' if count == 1 else 'gaps'} of {number(others[0] / units)})"
    return f"{number(common / units)} (others {number(others[0] / units)} to {number(others[-1] / units)})"


def group_signals(pins, units):
    """Signal pins by bus, side and layer, split where a bus leaves a wide gap on its edge."""
    buses = collections.defaultdict(list)
    for pin in pins:
        base, _ = split_name(pin["name"])
        buses[(base, pin["side"], tuple(pin["layers"]), pin["direction"])].append(pin)
    groups = []
    for (base, side, layers, direction), members in buses.items():
        members.sort(key=lambda pin: pin["position"])
        clusters = [[members[0]]]
        for pin in members[1:]:
            if pin["position"] - clusters[-1][-1]["position"] > GROUP_GAP * units:
                clusters.append([pin])
            else:
                clusters[-1].append(pin)
        for cluster in clusters:
            positions = [pin["position"] for pin in cluster]
            groups.append({"name": base + index_ranges([split_name(pin["name"])[1] for pin in cluster]),
                           "direction": direction.lower(), "side": side, "layers": ", ".join(layers),
                           "count": len(cluster), "low": positions[0], "high": positions[-1],
                           "pitch": spacing_text(positions, units)})
    groups.sort(key=lambda group: (SIDES.index(group["side"]), group["low"]))
    return groups


def describe_supply(pin, units):
    """Stripes of a supply pin: direction, width, extent and pitch, and the shapes that differ."""
    shapes = pin["shapes"]
    horizontal = sum(1 for _, x1, y1, x2, y2 in shapes if x2 - x1 >= y2 - y1)
    across_y = horizontal * 2 >= len(shapes)
    axis, other_axis = ("y", "x") if across_y else ("x", "y")

    # Take the most common width and extent as the grid's stripes
    stripes = []
    for layer, x1, y1, x2, y2 in shapes:
        if across_y:
            stripes.append((layer, y2 - y1, (x1, x2), (y1 + y2) / 2))
        else:
            stripes.append((layer, x2 - x1, (y1, y2), (x1 + x2) / 2))
    common = collections.Counter((width, extent) for _, width, extent, _ in stripes).most_common(1)[0][0]
    regular = sorted(centre for _, width, extent, centre in stripes if (width, extent) == common)
    others = sorted((centre, width, extent) for _, width, extent, centre in stripes if (width, extent) != common)
    other_text = "; ".join(f"{number(width / units)} wide at {axis} {number(centre / units)}, {other_axis} "
                           f"{number(extent[0] / units)} to {number(extent[1] / units)}"
                           for centre, width, extent in others)
    return {"name": pin["name"], "use": pin["use"].lower(), "layers": ", ".join(pin["layers"]),
            "count": len(regular), "direction": "horizontal" if across_y else "vertical",
            "width": number(common[0] / units),
            "extent": f"{other_axis} {number(common[1][0] / units)} to {number(common[1][1] / units)}",
            "centres": f"{axis} {number(regular[0] / units)} to {number(regular[-1] / units)}",
            "pitch": spacing_text(regular, units), "others": other_text}


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [(("   * - " if column == 0 else "     - ") + cell).rstrip() for column, cell in enumerate(row)]
    return lines


def table_lines(source, digest, run, design, die_box, units, groups, supplies):
    width = (die_box[2] - die_box[0]) / units
    height = (die_box[3] - die_box[1]) / units
    lines = [f".. Generated by scripts/pin_table.py from {source} (SHA-256 {digest[:12]}) of run {run}. "
             "Rerun the script to change it.", ""]

    # Outline
    lines += [".. begin outline", ""]
    lines += list_table(["Design", "Die (um)", "Area (mm2)", "Signal pins", "Supply pins"],
                        [[f"``{design}``", f"{number(width)} x {number(height)}, lower left corner at "
                          f"({number(die_box[0] / units)}, {number(die_box[1] / units)})",
                          f"{width * height / 1e6:.3f}", f"{sum(group['count'] for group in groups):,}",
                          f"{len(supplies)}"]])
    lines += ["", ".. end outline", ""]

    # Signal pins
    lines += [".. begin signal pins", ""]
    rows = []
    for group in groups:
        axis = "x" if group["side"] in ("north", "south", "inside") else "y"
        span = f"{axis} {number(group['low'] / units)}"
        if group["count"] > 1:
            span += f" to {number(group['high'] / units)}"
        rows.append([f"``{group['name']}``", group["direction"], group["side"], group["layers"], f"{group['count']}",
                     span, group["pitch"]])
    lines += list_table(["Port group", "Direction", "Side", "Layer", "Pins", "Centres along the edge (um)",
                         "Pitch (um)"], rows)
    lines += ["", ".. end signal pins", ""]

    # Supply pins
    lines += [".. begin supply pins", ""]
    rows = [[f"``{supply['name']}``", supply["use"], supply["layers"], f"{supply['count']}", supply["direction"],
             supply["width"], supply["extent"], supply["centres"], supply["pitch"], supply["others"]]
            for supply in supplies]
    lines += list_table(["Pin", "Use", "Layer", "Stripes", "Direction", "Width (um)", "Extent (um)", "Centres (um)",
                         "Pitch (um)", "Other shapes (um)"], rows)
    lines += ["", ".. end supply pins"]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--run", required=True, help="the run that made the layout, for the table's first line")
    parser.add_argument("--out", type=pathlib.Path, help="the RST tables to write")
    args = parser.parse_args()

    try:
        # Read the die and the pins
        print(f"pin table: reading {args.def_file}")
        data = args.def_file.read_bytes()
        digest = hashlib.sha256(data).hexdigest()
        units, die_box, pins = read_def(args.def_file)
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", data.decode(errors="replace"), re.M)
        design = design.group(1) if design else args.def_file.stem
        print(f"pin table: {design}, die {number((die_box[2] - die_box[0]) / units)} x "
              f"{number((die_box[3] - die_box[1]) / units)} um, {len(pins)} pins")

        # Give each pin its side, then group the signal pins
        place_pins(pins, die_box, units)
        supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
        signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        if not signals:
            raise LayoutError("the DEF has supply pins only")
        groups = group_signals(signals, units)
        by_side = collections.Counter(pin["side"] for pin in signals)
        print(f"pin table: {len(signals)} signal pins in {len(groups)} groups ("
              + ", ".join(f"{by_side[side]} {side}" for side in SIDES if by_side[side]) + ")")
        supply_rows = [describe_supply(pin, units) for pin in supplies]
        for supply in supply_rows:
            print(f"pin table: {supply['name']}, {supply['count']} {supply['direction']} {supply['layers']} stripes, "
                  f"pitch {supply['pitch']} um" + (f", also {supply['others']}" if supply["others"] else ""))
    except (LayoutError, OSError, ValueError) as error:
        print(f"pin table: FAIL {error}")
        sys.exit(1)

    lines = table_lines(args.def_file, digest, args.run, design, die_box, units, groups, supply_rows)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines) + "\n")
        print(f"pin table: written to {args.out}")
    else:
        print("\n".join(lines))
    print("pin table: PASS")


if __name__ == "__main__":
    main()
