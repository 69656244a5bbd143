#!/usr/bin/env python3
"""Top floorplan plan"""

import argparse
import math
import pathlib
import re
import sys

import rtl_units
from floorplan import GRID, ROW_HEIGHT, SITE_WIDTH, TRACK_X, TRACK_Y, bits, macro_sizes, netlist_facts, number, setting, snap


def on_track(value, step, rounding):
    """A multiple of a track pitch, rounded down or up as asked."""
    return round(rounding(round(value / step, 6)) * step, 3)


def lef_pins(path, master):
    """Signal pin names of one macro in a LEF file."""
    text = pathlib.Path(path).read_text()
    body = re.search(rf"^MACRO\s+{re.escape(master)}(.*?)^END\s+{re.escape(master)}", text, re.S | re.M)
    if body is None:
        sys.exit(f"floorplan: {path} has no macro {master}")
    return [name for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body.group(1), re.S | re.M)
                if not re.search(r"USE\s+(POWER|GROUND)", pin)]


def partitions_placed(places, width, height):
    """Partition origins on the pins' tracks, with channels no wider than CHANNEL."""
    channel, west, edge = number("CHANNEL"), number("WEST_MARGIN"), number("EDGE_MARGIN")

    # Columns: the south pins are upright and need x on the 0.48 um grid
    west_x = on_track(west, TRACK_X, math.ceil)
    east_x = on_track(west_x + width + channel, TRACK_X, math.floor)

    # Rows: side pins lie on the 0.42 um grid from the outline's south edge, or its north edge once mirrored
    south_y = round(on_track(edge + height, TRACK_Y, math.ceil) - height, 3)
    north_y = on_track(south_y + height + channel, TRACK_Y, math.floor)

    columns = {"west": west_x, "east": east_x}
    rows = {"south": (south_y, "MX"), "north": (north_y, "R0")}
    placed = []
    for name, (row, column) in places.items():
        y, orientation = rows[row]
        placed.append({"name": name, "x": columns[column], "y": y, "width": width, "height": height,
                       "orientation": orientation, "row": row, "column": column})
    vertical = round(east_x - west_x - width, 3)
    horizontal = round(north_y - south_y - height, 3)
    return placed, vertical, horizontal


def stack_srams(srams, sizes, units, strip, core):
    """SRAMs flush with the core's north and east edges, one under another, pins facing south."""
    order = setting("SRAM_STACK").split()
    halo, halo_pins, gap = number("MACRO_HALO"), number("MACRO_HALO_PINS"), number("SRAM_CHANNEL")
    ranked = []
    for name, master in srams:
        unit = rtl_units.unit_of(name, units)
        if unit not in order:
            sys.exit(f"floorplan: SRAM {name} ({master}) belongs to unit {unit}, which SRAM_STACK does not name")
        ranked.append((order.index(unit), -sizes[master][0], name, master))

    placed = []
    top = core[3]
    for _, _, name, master in sorted(ranked):
        width, height = sizes[master]
        x = snap(core[2] - width, GRID, math.floor)
        y = snap(top - height, GRID, math.floor)
        if x < strip[0] + halo:
            sys.exit(f"floorplan: SRAM {name} is wider than the strip")
        keepout = [max(x - halo, core[0]), max(y - halo_pins, core[1]), min(x + width + halo, core[2]),
                   min(y + height + halo, core[3])]
        placed.append({"name": name, "master": master, "x": x, "y": y, "width": width, "height": height,
                       "orientation": "R0", "keepout": keepout})
        top = y - gap
    return placed


def pin_row(names, centre, pitch, step, low, high, what):
    """Positions of a row of pins centred on a point, each on its track, all between two bounds."""
    places = [on_track(centre + (index - (len(names) - 1) / 2) * pitch, step, round) for index, _ in enumerate(names)]
    if places and (places[0] < low or places[-1] > high):
        sys.exit(f"floorplan: the {what} pins need {places[0]:.2f} to {places[-1]:.2f} um, "
                 f"but have only {low:.2f} to {high:.2f}")
    return list(zip(names, places))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Partition outline and ports from its LEF
    lefs = setting("MACRO_LEFS").split()
    sizes = macro_sizes(lefs)
    master = setting("PARTITION_MASTER")
    if master not in sizes:
        sys.exit(f"floorplan: no LEF among MACRO_LEFS gives {master}")
    width, height = sizes[master]
    partition_lef = next(path for path in lefs if master in macro_sizes([path]))
    chains_each = sum(1 for name in lef_pins(partition_lef, master) if re.fullmatch(r"scan_in\[\d+\]", name))
    print(f"floorplan: partition {master} {width} x {height} um from {partition_lef}, {chains_each} chains")

    # Partitions 2x2 in the west, on their pins' tracks
    instances, ports = netlist_facts(args.netlist, sizes)
    places = {}
    for item in setting("PARTITION_PLACES").split():
        name, row, column = item.split(":")
        places[name] = (row, column)
    found = sorted(name for name, kind in instances if kind == master)
    if found != sorted(places):
        sys.exit(f"floorplan: partitions in the netlist {found} differ from PARTITION_PLACES {sorted(places)}")
    partitions, vertical, horizontal = partitions_placed(places, width, height)
    for part in partitions:
        print(f"floorplan: {part['name']} {part['row']}-{part['column']} at {part['x']:.3f} {part['y']:.3f} "
              f"{part['orientation']}")
    print(f"floorplan: vertical channel {vertical:.2f} um, horizontal channel {horizontal:.2f} um")

    # Die and core: the strip east of the partitions, margins round them
    strip_x = round(max(part["x"] + width for part in partitions), 3)
    die_width = on_track(strip_x + number("STRIP_WIDTH"), TRACK_X, math.ceil)
    die_height = on_track(max(part["y"] + height for part in partitions) + number("EDGE_MARGIN"), TRACK_Y, math.ceil)
    margin = number("CORE_MARGIN")
    x_low = snap(margin, SITE_WIDTH, math.ceil)
    y_low = snap(margin, ROW_HEIGHT, math.ceil)
    x_high = round(x_low + snap(die_width - margin - x_low, SITE_WIDTH, math.floor), 3)
    y_high = round(y_low + math.floor((die_height - margin - y_low) / ROW_HEIGHT) * ROW_HEIGHT, 3)
    core = (x_low, y_low, x_high, y_high)
    strip = (strip_x, y_low, x_high, y_high)
    print(f"floorplan: die {die_width} x {die_height} um, core {x_low} {y_low} {x_high} {y_high}")
    print(f"floorplan: strip {strip_x:.2f} to {x_high:.2f} um, {x_high - strip_x:.2f} um wide")

    # SRAMs stacked in the strip
    units = rtl_units.top_units(setting("TOP"))
    srams = [(name, kind) for name, kind in instances if kind != master]
    stack = stack_srams(srams, sizes, units, strip, core)
    for sram in stack:
        print(f"floorplan: {sram['name']} {sram['master']} at {sram['x']:.3f} {sram['y']:.3f} {sram['orientation']}")

    vertical_layer, horizontal_layer = setting("PIN_LAYER_VERTICAL"), setting("PIN_LAYER_HORIZONTAL")
    vertical_pitch, horizontal_pitch = number("PIN_PITCH_VERTICAL"), number("PIN_PITCH_HORIZONTAL")
    halo = number("MACRO_HALO")
    pins = []

    # Clock and reset at the foot of the west margin
    names = [bit for port in setting("PINS_CORNER").split() for bit in bits(port, ports)]
    west_x = min(part["x"] for part in partitions)
    for name, x in pin_row(names, west_x / 2, vertical_pitch, TRACK_X, x_low, west_x - halo, "corner"):
        pins.append((name, vertical_layer, x, 0.0))

    # The top's own chains under the strip, each below its half
    first = int(setting("SCAN_FIRST_CHAIN"))
    chains = int(setting("SCAN_CHAINS"))
    own = set()
    strip_width = x_high - strip_x
    for chain in range(chains):
        names = [f"{port}[{first + chain}]" for port in setting("PINS_STRIP_SOUTH").split()]
        own.update(names)
        centre = strip_x + strip_width * (2 * chain + 1) / (2 * chains)
        for name, x in pin_row(names, centre, vertical_pitch, TRACK_X, strip_x + halo, x_high, "strip scan"):
            pins.append((name, vertical_layer, x, 0.0))

    # Partition scan ports, scan_en and test_mode at the foot of the vertical channel, west partitions' on its west side
    column_of = {}
    for part in partitions:
        index = int(re.search(r"(\d+)$", part["name"]).group(1))
        column_of[index] = part["column"]
    groups = {"west": [], "middle": [], "east": []}
    for port in setting("PINS_CHANNEL").split():
        for bit in bits(port, ports):
            if bit in own:
                continue
            chain = re.search(r"\[(\d+)\]$", bit)
            group = column_of.get(int(chain.group(1)) // chains_each) if chain else "middle"
            if group is None:
                sys.exit(f"floorplan: {bit} belongs to no partition and to none of the top's chains")
            groups[group].append(bit)
    names = groups["west"] + groups["middle"] + groups["east"]
    channel_low = west_x + width
    channel_high = channel_low + vertical
    for name, x in pin_row(names, (channel_low + channel_high) / 2, vertical_pitch, TRACK_X, channel_low, channel_high,
                           "channel"):
        pins.append((name, vertical_layer, x, 0.0))

    # PDM bus on the north edge, over the strip's column beside the north SRAM
    north = max(stack, key=lambda sram: sram["y"])
    names = [bit for port in setting("PINS_NORTH").split() for bit in bits(port, ports)]
    column = (strip_x + halo, north["keepout"][0])
    for name, x in pin_row(names, sum(column) / 2, vertical_pitch, TRACK_X, *column, "north"):
        pins.append((name, vertical_layer, x, die_height))

    # Lobe output and register port on the east edge, centred on the horizontal channel, below the SRAMs
    names = [bit for port in setting("PINS_EAST").split() for bit in bits(port, ports)]
    centre_line = (max(part["y"] for part in partitions) + min(part["y"] + height for part in partitions)) / 2
    lowest = min(sram["keepout"][1] for sram in stack)
    for name, y in pin_row(list(reversed(names)), centre_line, horizontal_pitch, TRACK_Y, y_low, lowest, "east"):
        pins.append((name, horizontal_layer, die_width, y))

    # Every port gets exactly one place
    named = [pin[0] for pin in pins]
    every = [bit for port in ports for bit in bits(port, ports)]
    missing = sorted(set(every) - set(named))
    doubled = sorted({name for name in named if named.count(name) > 1})
    if missing or doubled:
        sys.exit(f"floorplan: ports without a place {missing[:8]}, placed twice {doubled[:8]}")

    # Write the plan as Tcl data
    lines = [f"set die_area {{0 0 {die_width} {die_height}}}",
             f"set core_area {{{x_low} {y_low} {x_high} {y_high}}}",
             "set macros {"]
    lines += [f"  {{{{{item['name']}}} {item['x']:.3f} {item['y']:.3f} {item['orientation']}}}"
              for item in partitions + stack]
    lines += ["}", "set keepouts {"]
    lines += ["  {" + " ".join(f"{value:.3f}" for value in sram["keepout"]) + "}" for sram in stack]
    lines += ["}", "set pins {"]
    lines += [f"  {{{{{name}}} {layer} {x:.3f} {y:.3f}}}" for name, layer, x, y in pins]
    lines += ["}"]
    args.tcl.parent.mkdir(parents=True, exist_ok=True)
    args.tcl.write_text("# Floorplan plan, written by scripts/top_floorplan.py\n" + "\n".join(lines) + "\n")
    print(f"floorplan: {len(pins)} pins, {len(partitions)} partitions and {len(stack)} SRAMs planned in {args.tcl}")


if __name__ == "__main__":
    main()
