#!/usr/bin/env python3
"""Top floorplan, pin and scan targets check"""

import argparse
import os
import pathlib
import re
import sys

import check_floorplan
import check_scan
import def_reader
import port_buffers
import rtl_units

TOLERANCE = 0.01
TRACK_X = 0.48
TRACK_Y = 0.42
# DEF names of the orientations that the floorplan uses
ORIENTATIONS = {"R0": "N", "MX": "FS"}


def setting(name):
    value = os.environ.get(name)
    if value is None:
        raise KeyError(f"setting {name} is not given")
    return value


def number(name):
    return float(setting(name))


def lef_signal_pins(path, master):
    """Each signal pin's first rectangle in the macro's own frame."""
    text = pathlib.Path(path).read_text()
    body = re.search(rf"^MACRO\s+{re.escape(master)}(.*?)^END\s+{re.escape(master)}", text, re.S | re.M).group(1)
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        box = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin)
        pins[name] = tuple(float(value) for value in box.groups())
    return pins


def pin_centre(component, size, box):
    """A macro pin's centre on the die, for the N and FS orientations."""
    x = component.x + (box[0] + box[2]) / 2
    y_local = (box[1] + box[3]) / 2
    y = component.y + (size[1] - y_local if component.orientation == "FS" else y_local)
    return x, y


def check_partitions(design, sizes, lefs):
    results = []
    master = setting("PARTITION_MASTER")
    size = sizes[master]
    parts = {name: component for name, component in design.components.items() if component.master == master}
    places = dict((item.split(":")[0], item.split(":")[1:]) for item in setting("PARTITION_PLACES").split())
    results.append((sorted(parts) == sorted(places), f"partitions: {sorted(parts)}, planned {sorted(places)}"))
    if sorted(parts) != sorted(places):
        return results, {}

    # Row and column of each partition, mirrored in the south row
    xs = sorted({round(component.x, 3) for component in parts.values()})
    ys = sorted({round(component.y, 3) for component in parts.values()})
    grid = len(xs) == 2 and len(ys) == 2
    results.append((grid, f"partitions on a 2x2 grid: columns at {xs} um, rows at {ys} um"))
    if not grid:
        return results, {}
    for name, (row, column) in sorted(places.items()):
        component = parts[name]
        found_row = "north" if round(component.y, 3) == ys[1] else "south"
        found_column = "east" if round(component.x, 3) == xs[1] else "west"
        wanted = ORIENTATIONS["R0" if row == "north" else "MX"]
        passed = (found_row, found_column) == (row, column) and component.orientation == wanted \
            and component.status == "FIXED"
        results.append((passed, f"partition {name}: {found_row}-{found_column} (planned {row}-{column}), orientation "
                        f"{component.orientation} (wanted {wanted}), {component.status or 'unplaced'}"))

    # Channels no wider than the specification allows, and the margins
    limit = number("CHANNEL")
    vertical = xs[1] - xs[0] - size[0]
    horizontal = ys[1] - ys[0] - size[1]
    results.append((0 < vertical <= limit + TOLERANCE, f"vertical channel: {vertical:.2f} um (at most {limit:g})"))
    results.append((0 < horizontal <= limit + TOLERANCE, f"horizontal channel: {horizontal:.2f} um (at most {limit:g})"))
    strip = design.die[2] - xs[1] - size[0]
    wanted = number("STRIP_WIDTH")
    results.append((abs(strip - wanted) <= 2.0, f"strip: {strip:.2f} um wide (planned {wanted:g})"))
    west = xs[0] - design.die[0]
    results.append((west >= number("WEST_MARGIN") - TOLERANCE, f"west margin: {west:.2f} um (at least {number('WEST_MARGIN'):g})"))

    # West partitions' east pins straight across the channel from their east neighbours' west pins
    lef = next(path for path in lefs if master in def_reader.lef_sizes([path]))
    pins = lef_signal_pins(lef, master)
    netlist = check_scan.Netlist(design)

    def joined(first, first_pin, second, second_pin):
        for start, end in (((first, first_pin), (second, second_pin)), ((second, second_pin), (first, first_pin))):
            net = netlist.net_of_pin.get(start)
            if net is not None and end in [(owner, pin) for owner, pin, _, _ in netlist.spread(net, False)[0]]:
                return True
        return False

    by_place = {(row, column): name for name, (row, column) in places.items()}
    for row in ("north", "south"):
        west_part, east_part = by_place[(row, "west")], by_place[(row, "east")]
        for pair in setting("PINS_ACROSS").split():
            west_port, east_port = pair.split(":")
            bits = sorted((name for name in pins if re.fullmatch(rf"{re.escape(west_port)}\[\d+\]", name)),
                          key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
            problems = []
            for bit in bits:
                partner = east_port + bit[len(west_port):]
                west_pin = pin_centre(parts[west_part], size, pins[bit])
                east_pin = pin_centre(parts[east_part], size, pins[partner])
                if abs(west_pin[1] - east_pin[1]) > TOLERANCE:
                    problems.append(f"{west_part}/{bit} at {west_pin[1]:.2f} um, {east_part}/{partner} at {east_pin[1]:.2f}")
                elif pins[bit][2] < size[0] - TOLERANCE or pins[partner][0] > TOLERANCE:
                    problems.append(f"{bit} or {partner} is off the facing edges")
                elif not joined(west_part, bit, east_part, partner):
                    problems.append(f"{west_part}/{bit} and {east_part}/{partner} are not joined, buffers aside")
            results.append((bits and not problems, f"{row} row: {len(bits)} {west_port} of {west_part} level with "
                            f"{east_port} of {east_part} across the channel"
                            + (f", {len(problems)} faults, first: {problems[0]}" if problems else "")))

    # Every partition pin on the top's routing tracks, mirrored or not
    off = []
    for name, component in sorted(parts.items()):
        for pin, box in pins.items():
            x, y = pin_centre(component, size, box)
            upright = box[3] - box[1] > box[2] - box[0]
            value, pitch = (x, TRACK_X) if upright else (y, TRACK_Y)
            if abs(value / pitch - round(value / pitch)) > 0.01:
                off.append(f"{name}/{pin} at {value:.3f} um")
    results.append((not off, f"partition pins on the tracks: {len(off)} of {len(pins) * len(parts)} off"
                    + (f", such as {off[0]}" if off else "")))

    edges = {"west": xs[0], "channel": (xs[0] + size[0], xs[1]), "strip": xs[1] + size[0],
             "rows": (ys[0] + size[1], ys[1])}
    return results, edges


def check_srams(design, sizes, lefs, edges, core):
    results = []
    master = setting("PARTITION_MASTER")
    units = rtl_units.top_units(setting("TOP"))
    order = setting("SRAM_STACK").split()
    srams = [component for component in design.components.values()
             if sizes.get(component.master, (0, 0, ""))[2] == "BLOCK" and component.master != master]
    results.append((len(srams) > 0, f"SRAMs: {len(srams)}"))
    lef_of = {pathlib.Path(path).stem: path for path in lefs}

    # Orientation, pins facing south, inside the strip
    for component in sorted(srams, key=lambda item: item.name):
        width, height = sizes[component.master][:2]
        edges_of_pins = def_reader.lef_pin_edge(lef_of[component.master], component.master)
        inside = component.x >= edges["strip"] - TOLERANCE and component.x + width <= core[2] + TOLERANCE
        passed = component.orientation == "N" and edges_of_pins == {"bottom"} and inside and component.status == "FIXED"
        results.append((passed, f"SRAM {component.name}: orientation {component.orientation} (wanted N), pins on "
                        f"{sorted(edges_of_pins)} of its LEF, {'inside' if inside else 'outside'} the strip, "
                        f"{component.status or 'unplaced'}"))

    # Stacked from the north edge by unit, widest of a unit first, with wide channels between
    expected = sorted(srams, key=lambda item: (order.index(rtl_units.unit_of(item.name, units))
                                               if rtl_units.unit_of(item.name, units) in order else len(order),
                                               -sizes[item.master][0], item.name))
    found = sorted(srams, key=lambda item: -item.y)
    results.append(([item.name for item in found] == [item.name for item in expected],
                    "SRAM stack from north: " + ", ".join(item.name for item in found)))
    top = found[0].y + sizes[found[0].master][1]
    results.append((abs(top - core[3]) <= TOLERANCE, f"SRAM stack top at {top:.2f} um, core top at {core[3]:.2f}"))
    gap = number("SRAM_CHANNEL")
    for upper, lower in zip(found, found[1:]):
        channel = upper.y - (lower.y + sizes[lower.master][1])
        results.append((channel >= gap - TOLERANCE, f"channel under {upper.name}: {channel:.2f} um (at least {gap:g})"))
    return results


def check_regions(design, sizes, edges, core):
    """Register groups inside the regions that the plan gives them."""
    results = []
    master = setting("PARTITION_MASTER")
    srams = [component for component in design.components.values()
             if sizes.get(component.master, (0, 0, ""))[2] == "BLOCK" and component.master != master]
    north = max(srams, key=lambda item: item.y)
    halo = number("MACRO_HALO")
    boxes = {"north": (edges["strip"] + halo, north.y, north.x - halo, core[3])}
    for item in setting("PLACE_REGIONS").split():
        name, where, patterns = item.split(":")
        box = boxes[where]
        members = [component for component in design.components.values()
                   if any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), component.name) for pattern in patterns.split(","))]
        outside = [component.name for component in members
                   if not (box[0] - TOLERANCE <= component.x and component.x + sizes[component.master][0] <= box[2] + TOLERANCE
                           and box[1] - TOLERANCE <= component.y and component.y + sizes[component.master][1] <= box[3] + TOLERANCE)]
        results.append((members and not outside, f"region {name}: {len(members)} registers in the {where} region "
                        f"({box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f})"
                        + (f", {len(outside)} outside, such as {outside[0]}" if outside else "")))
    return results


def check_lane(design, sizes, edges):
    """No cell in the lane along the strip's west edge, nor in the horizontal channel's mouth."""
    lane = (edges["strip"], edges["strip"] + number("STRIP_EDGE_LANE"))
    mouth = (edges["strip"] - number("CHANNEL_MOUTH"), edges["rows"][0], edges["strip"], edges["rows"][1])
    cells = [component for component in design.components.values()
             if component.master in sizes and sizes[component.master][2] != "BLOCK"]
    inside = [component.name for component in cells
              if component.x < lane[1] - TOLERANCE and component.x + sizes[component.master][0] > lane[0] + TOLERANCE]
    in_mouth = [component.name for component in cells
                if mouth[0] + TOLERANCE < component.x + sizes[component.master][0] and component.x < mouth[2] - TOLERANCE
                and mouth[1] + TOLERANCE < component.y + sizes[component.master][1] and component.y < mouth[3] - TOLERANCE]
    return [(not inside, f"strip edge lane {lane[0]:.1f} to {lane[1]:.1f} um: {len(inside)} cells"
             + (f", such as {inside[0]}" if inside else "")),
            (not in_mouth, f"channel mouth {mouth[0]:.1f} to {mouth[2]:.1f} um: {len(in_mouth)} cells"
             + (f", such as {in_mouth[0]}" if in_mouth else ""))]


def check_pins(design, edges):
    results = []
    die = design.die
    first = int(setting("SCAN_FIRST_CHAIN"))
    own = {f"{port}[{first + chain}]" for chain in range(int(setting("SCAN_CHAINS")))
           for port in setting("PINS_STRIP_SOUTH").split()}

    def bits(port):
        return sorted(name for name in design.pins if name == port or re.fullmatch(rf"{re.escape(port)}\[\d+\]", name))

    def edge(pin):
        distances = {"west": pin.x - die[0], "east": die[2] - pin.x, "south": pin.y - die[1], "north": die[3] - pin.y}
        return min(distances, key=distances.get)

    # Each group on its edge, within its span
    groups = [
        ("clock and reset", setting("PINS_CORNER"), "south", (die[0], edges["west"])),
        ("partition test", setting("PINS_CHANNEL"), "south", edges["channel"]),
        ("top chains", setting("PINS_STRIP_SOUTH"), "south", (edges["strip"], die[2])),
        ("PDM", setting("PINS_NORTH"), "north", (edges["strip"], die[2])),
        ("lobe and register", setting("PINS_EAST"), "east", (die[1], die[3])),
    ]
    named = set()
    for label, ports, side, span in groups:
        names = [bit for port in ports.split() for bit in bits(port)]
        if label == "partition test":
            names = [name for name in names if name not in own]
        elif label == "top chains":
            names = [name for name in names if name in own]
        named.update(names)
        wrong = []
        for name in names:
            pin = design.pins[name]
            along = pin.y if side in ("east", "west") else pin.x
            if not pin.placed or edge(pin) != side or not span[0] <= along <= span[1]:
                wrong.append(name)
        results.append((names and not wrong, f"{label} pins: {len(names)} on the {side} edge between "
                        f"{span[0]:.1f} and {span[1]:.1f} um" + (f", {len(wrong)} off it, such as {wrong[0]}" if wrong else "")))

    stray = [name for name, pin in design.pins.items() if pin.use == "SIGNAL" and name not in named]
    results.append((not stray, f"signal pins that no setting places: {len(stray)}" + (f", such as {stray[0]}" if stray else "")))
    return results


# Cells that a scan path may pass or touch: buffers, inverters and the router's antenna diodes
PASSIVE = check_scan.BUFFERS + check_scan.INVERTERS + ("sg13g2_antennanp",)


def check_partition_chains(design):
    """Top scan ports reach each partition's chains, through buffers only."""
    results = []
    netlist = check_scan.Netlist(design)
    master = setting("PARTITION_MASTER")
    parts = sorted((name for name, component in design.components.items() if component.master == master),
                   key=lambda name: int(re.search(r"(\d+)$", name).group(1)))
    chains = sum(1 for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name)) - int(setting("SCAN_CHAINS"))
    each = chains // len(parts) if parts else 0
    faults = []
    for index, part in enumerate(parts):
        for chain in range(each):
            port = f"{setting('SCAN_IN')}[{index * each + chain}]"
            sinks, _ = netlist.spread(design.pins[port].net, through_inverters=True)
            sinks = [(owner, pin, inversions) for owner, pin, inversions, _ in sinks
                     if (owner, pin) != ("PIN", port) and not check_scan.matches(netlist.master(owner) or "", PASSIVE)]
            if [(owner, pin, inversions % 2) for owner, pin, inversions in sinks] != [(part, f"{setting('SCAN_IN')}[{chain}]", 0)]:
                faults.append(f"{port} does not reach {part}/{setting('SCAN_IN')}[{chain}] alone and uninverted")
            out = f"{setting('SCAN_OUT')}[{index * each + chain}]"
            sinks, _ = netlist.spread(netlist.net_of_pin.get((part, f"{setting('SCAN_OUT')}[{chain}]")),
                                      through_inverters=True)
            if ("PIN", out, 0) not in [(owner, pin, inversions % 2) for owner, pin, inversions, _ in sinks]:
                faults.append(f"{part}/{setting('SCAN_OUT')}[{chain}] does not reach {out} uninverted")
    results.append((parts and not faults, f"partition chains: {len(parts)} partitions x {each} chains on their own "
                    f"scan ports" + (f", {len(faults)} faults, first: {faults[0]}" if faults else "")))
    return results


def strip_utilization(design, sizes, edges, core):
    """Cells over the strip's free area, for the record."""
    master = setting("PARTITION_MASTER")
    cells = macros = 0.0
    for component in design.components.values():
        size = sizes.get(component.master)
        if size is None or component.master == master or component.x < edges["strip"]:
            continue
        if size[2] == "BLOCK":
            macros += size[0] * size[1]
        elif not re.match(r"sg13g2_(fill|decap)", component.master):
            cells += size[0] * size[1]
    area = (core[2] - edges["strip"]) * (core[3] - core[1])
    return (f"strip utilization: cells {cells:.0f} um2 in {area - macros:.0f} um2 beside the SRAMs, "
            f"{100 * cells / (area - macros):.1f}%; with the SRAMs {100 * (cells + macros) / area:.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", choices=["placed", "final"], default="placed")
    args = parser.parse_args()

    level = os.environ.get("TOP", "")
    print(f"top_check_floorplan: reading {args.def_file} for {level} ({args.stage})")
    results = []
    try:
        design = def_reader.read(args.def_file)
        lefs = setting("MACRO_LEFS").split()
        sizes = def_reader.lef_sizes([setting("STDCELL_LEF")] + lefs)
        core = def_reader.core_box(design)
        partition_results, edges = check_partitions(design, sizes, lefs)
        checks = [("partitions", lambda: partition_results)]
        if edges:
            checks += [("SRAMs", lambda: check_srams(design, sizes, lefs, edges, core)),
                       ("regions", lambda: check_regions(design, sizes, edges, core)),
                       ("lane", lambda: check_lane(design, sizes, edges)),
                       ("pins", lambda: check_pins(design, edges))]
        checks += [("port buffers", lambda: port_buffers.check(design, sizes, os.environ)),
                   ("layers", lambda: check_floorplan.check_layers(design, level)),
                   ("scan", lambda: check_scan.check(design, os.environ) + check_partition_chains(design))]
        for name, run in checks:
            print(f"top_check_floorplan: {name}")
            for passed, message in run():
                print(f"  {'PASS' if passed else 'FAIL'} {message}")
                results.append(passed)
        if edges:
            print(f"top_check_floorplan: {strip_utilization(design, sizes, edges, core)}")
    except (KeyError, ValueError, OSError, AttributeError, StopIteration) as error:
        print(f"  FAIL the check could not run: {error!r}")
        results.append(False)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
