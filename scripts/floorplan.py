#!/usr/bin/env python3
"""Partition floorplan plan"""

import argparse
import math
import os
import pathlib
import re
import sys

import rtl_units

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42
GRID = 0.005


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"floorplan: setting {name} is not given")
    return value


def number(name):
    return float(setting(name))


def snap(value, step, rounding=round):
    return round(rounding(round(value / step, 6)) * step, 3)


def macro_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        text = pathlib.Path(name).read_text()
        for macro, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def netlist_facts(path, masters):
    """Macro instances by master, and the top's port widths."""
    text = pathlib.Path(path).read_text()
    instances = []
    for master, name in re.findall(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", text, re.M):
        if master in masters:
            instances.append((name.lstrip("\\"), master))
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        for name in names.split(","):
            ports[name.strip()] = width
    return instances, ports


def bits(name, ports):
    if name not in ports:
        sys.exit(f"floorplan: the netlist has no port {name}")
    width = ports[name]
    return [name] if width == 0 else [f"{name}[{index}]" for index in range(width)]


def place_row(members, sizes, core, north, halo, halo_pins):
    """Lay one row flush with the core's west and east edges, with equal gaps between macros."""
    x_low, y_low, x_high, y_high = core
    total = sum(sizes[master][0] for _, master in members)
    gap = (x_high - x_low - total) / (len(members) - 1) if len(members) > 1 else 0.0
    if gap < 0:
        sys.exit("floorplan: a macro row is wider than the core")
    placed = []
    x = x_low if len(members) > 1 else x_low + (x_high - x_low - total) / 2
    for index, (name, master) in enumerate(members):
        width, height = sizes[master]
        if index == len(members) - 1 and len(members) > 1:
            x = x_high - width
        left = snap(x, GRID)
        y = snap(y_high - height, GRID, math.floor) if north else y_low
        orientation = "R0" if north else "MX"
        # Pins face the logic band: south for the north row, north for the mirrored south row
        keepout = [left - halo, y - halo, left + width + halo, y + height + halo]
        if north:
            keepout[1] = y - halo_pins
        else:
            keepout[3] = y + height + halo_pins
        keepout = [max(keepout[0], x_low), max(keepout[1], y_low), min(keepout[2], x_high), min(keepout[3], y_high)]
        placed.append({"name": name, "master": master, "x": left, "y": y, "width": width,
                       "height": height, "orientation": orientation, "keepout": keepout})
        x += width + gap
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Die and core on the site and row grid
    width, height, margin = number("DIE_WIDTH"), number("DIE_HEIGHT"), number("CORE_MARGIN")
    x_low = snap(margin, SITE_WIDTH, math.ceil)
    y_low = snap(margin, ROW_HEIGHT, math.ceil)
    x_high = round(x_low + snap(width - margin - x_low, SITE_WIDTH, math.floor), 3)
    y_high = round(y_low + math.floor((height - margin - y_low) / ROW_HEIGHT) * ROW_HEIGHT, 3)
    core = (x_low, y_low, x_high, y_high)
    print(f"floorplan: die {width} x {height} um, core {x_low} {y_low} {x_high} {y_high}")

    # Find the SRAMs by master and sort them into rows by the module of the unit that holds them
    sizes = macro_sizes(setting("MACRO_LEFS").split())
    instances, ports = netlist_facts(args.netlist, sizes)
    units = rtl_units.top_units(setting("TOP"))
    rows = {"north": setting("MACRO_ROW_NORTH").split(), "south": setting("MACRO_ROW_SOUTH").split()}
    members = {"north": [], "south": []}
    for row, modules in rows.items():
        for unit in modules:
            found = sorted(item for item in instances if rtl_units.unit_of(item[0], units) == unit)
            if not found:
                sys.exit(f"floorplan: no macro of unit {unit} in the netlist")
            members[row] += found
    assigned = {name for row in members.values() for name, _ in row}
    for name, master in instances:
        if name not in assigned:
            sys.exit(f"floorplan: macro {name} ({master}) belongs to no row")

    halo, halo_pins = number("MACRO_HALO"), number("MACRO_HALO_PINS")
    placed = {row: place_row(members[row], sizes, core, row == "north", halo, halo_pins) for row in members}
    for row in placed.values():
        for macro in row:
            print(f"floorplan: {macro['name']} {macro['master']} at {macro['x']:.3f} {macro['y']:.3f} {macro['orientation']}")

    # South pins centred in the widest channel of the south row
    south = sorted(placed["south"], key=lambda macro: macro["x"])
    edges = [x_low] + [value for macro in south for value in (macro["x"], macro["x"] + macro["width"])] + [x_high]
    spans = [(edges[index], edges[index + 1]) for index in range(0, len(edges), 2)]
    channel = max(spans, key=lambda span: span[1] - span[0])
    names = [bit for port in setting("PINS_SOUTH").split() for bit in bits(port, ports)]
    pitch = number("PIN_PITCH_SOUTH")
    centre = (channel[0] + channel[1]) / 2
    pins = []
    for index, name in enumerate(names):
        x = snap(centre + (index - (len(names) - 1) / 2) * pitch, TRACK_X)
        if not channel[0] + halo < x < channel[1] - halo:
            sys.exit("floorplan: the south pins do not fit the channel between the south SRAMs")
        pins.append((name, setting("PIN_LAYER_SOUTH"), x, 0.0))

    # Bus pins upwards from the south row's keep-out, east pairs interleaved, west level with the first of each pair
    band_low = max(macro["keepout"][3] for macro in placed["south"])
    band_high = min(macro["keepout"][1] for macro in placed["north"])
    pitch = number("PIN_PITCH_SIDES")
    y = snap(band_low + number("PIN_BAND_GAP"), TRACK_Y, math.ceil)
    layer = setting("PIN_LAYER_SIDES")
    for bundle in setting("PIN_BUNDLES").split():
        east_a, east_b, west = bundle.split(":")
        group = [bits(port, ports) for port in (east_a, east_b, west)]
        if len({len(members_) for members_ in group}) != 1:
            sys.exit(f"floorplan: bundle {bundle} has ports of unequal width")
        for first, second, opposite in zip(*group):
            pins.append((first, layer, width, y))
            pins.append((opposite, layer, 0.0, y))
            pins.append((second, layer, width, round(y + pitch, 3)))
            y = round(y + 2 * pitch, 3)
    if y > (band_low + band_high) / 2:
        sys.exit(f"floorplan: the bus pins reach {y:.1f} um, above the lower half of the logic band")
    print(f"floorplan: bus pins from {band_low + number('PIN_BAND_GAP'):.2f} to {y:.2f} um")

    # Every port gets exactly one place
    named = [pin[0] for pin in pins]
    every = [bit for port in ports for bit in bits(port, ports)]
    missing = sorted(set(every) - set(named))
    if missing or len(named) != len(set(named)):
        sys.exit(f"floorplan: ports without a place or placed twice: {missing[:8]}")

    # Write the plan as Tcl data
    lines = [f"set die_area {{0 0 {width} {height}}}",
             f"set core_area {{{x_low} {y_low} {x_high} {y_high}}}",
             "set macros {"]
    lines += [f"  {{{{{macro['name']}}} {macro['x']:.3f} {macro['y']:.3f} {macro['orientation']}}}"
              for row in placed.values() for macro in row]
    lines += ["}", "set keepouts {"]
    lines += ["  {" + " ".join(f"{value:.3f}" for value in macro["keepout"]) + "}"
              for row in placed.values() for macro in row]
    lines += ["}", "set pins {"]
    lines += [f"  {{{{{name}}} {layer_} {x:.3f} {y_:.3f}}}" for name, layer_, x, y_ in pins]
    lines += ["}"]
    args.tcl.parent.mkdir(parents=True, exist_ok=True)
    args.tcl.write_text("# Floorplan plan, written by scripts/floorplan.py\n" + "\n".join(lines) + "\n")
    print(f"floorplan: {len(pins)} pins, {len(instances)} macros planned in {args.tcl}")


if __name__ == "__main__":
    main()
