#!/usr/bin/env python3
"""Floorplan and scan targets check"""

import argparse
import os
import pathlib
import re
import sys
import tomllib

import check_scan
import def_reader
import port_buffers
import rtl_units

TOLERANCE = 0.01


def setting(name):
    value = os.environ.get(name)
    if value is None:
        raise KeyError(f"setting {name} is not given")
    return value


def bits(design, port):
    names = [name for name in design.pins if name == port or re.fullmatch(rf"{re.escape(port)}\[\d+\]", name)]
    return sorted(names, key=lambda name: int(re.search(r"\[(\d+)\]$", name).group(1)) if "[" in name else 0)


def layer_order(name):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    return order.index(name) if name in order else -1


def macro_box(component, size):
    width, height = size[0], size[1]
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def check_utilization(design, sizes, core, stage):
    results = []
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for component in design.components.values():
        size = sizes.get(component.master)
        if size is None:
            results.append((False, f"no LEF size for {component.master}"))
            return results
        area = size[0] * size[1]
        if size[2] == "BLOCK":
            macros += area
        elif not re.match(r"sg13g2_(fill|decap)", component.master):
            cells += area
    growth = float(setting("FINAL_CELL_GROWTH")) if stage == "placed" else 1.0
    target = float(setting("UTILIZATION"))
    tolerance = float(setting("UTILIZATION_TOLERANCE"))
    measured = 100.0 * (cells + macros) / core_area
    final = 100.0 * (cells * growth + macros) / core_area
    width = core[2] - core[0]
    height = (cells * growth + macros) / (target / 100.0) / width + (core[1] - design.die[1]) + (design.die[3] - core[3])
    results.append((abs(final - target) <= tolerance,
                    f"utilization: {measured:.1f}% {stage} (cells {cells:.0f} um2, SRAMs {macros:.0f} um2, core "
                    f"{core_area:.0f} um2), {final:.1f}% expected on the final layout, target {target:g} +- {tolerance:g}; "
                    f"a die height of {height:.0f} um would give {target:g}%"))
    return results


def check_macros(design, sizes, core):
    results = []
    halo, halo_pins = float(setting("MACRO_HALO")), float(setting("MACRO_HALO_PINS"))
    rows = {"north": setting("MACRO_ROW_NORTH").split(), "south": setting("MACRO_ROW_SOUTH").split()}
    lefs = {pathlib.Path(path).stem: path for path in setting("MACRO_LEFS").split()}
    macros = {name: component for name, component in design.components.items()
              if sizes.get(component.master, (0, 0, ""))[2] == "BLOCK"}
    results.append((len(macros) > 0, f"macros: {len(macros)}"))
    units = rtl_units.top_units(setting("TOP"))
    boxes = {}
    for name, component in sorted(macros.items()):
        box = macro_box(component, sizes[component.master])
        boxes[name] = box
        unit = rtl_units.unit_of(name, units)
        row = next((key for key, units in rows.items() if unit in units), None)
        if row is None:
            results.append((False, f"macro {name}: unit {unit} is in no row"))
            continue

        # Row, orientation and pins towards the logic band
        edges = def_reader.lef_pin_edge(lefs[component.master], component.master)
        faces = {"N": "south", "FN": "south", "S": "north", "FS": "north"}.get(component.orientation, "sideways")
        if edges != {"bottom"}:
            faces = f"pins on {sorted(edges)} of the LEF"
        if row == "north":
            wanted, toward = "N", "south"
            flush = abs(box[3] - core[3]) <= TOLERANCE
        else:
            wanted, toward = "FS", "north"
            flush = abs(box[1] - core[1]) <= TOLERANCE
        passed = component.orientation == wanted and faces == toward and flush and component.status == "FIXED"
        results.append((passed, f"macro {name}: {row} row, orientation {component.orientation} (wanted {wanted}), "
                        f"pins facing {faces} (wanted {toward}), {'flush with' if flush else 'off'} the core's "
                        f"{row} edge, {component.status or 'unplaced'}"))

        # A hard placement blockage over the macro and its halo
        need = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        if row == "north":
            need[1] = box[1] - halo_pins
        else:
            need[3] = box[3] + halo_pins
        need = (max(need[0], core[0]), max(need[1], core[1]), min(need[2], core[2]), min(need[3], core[3]))
        covered = any(not soft and blockage[0] <= need[0] + TOLERANCE and blockage[1] <= need[1] + TOLERANCE
                      and blockage[2] >= need[2] - TOLERANCE and blockage[3] >= need[3] - TOLERANCE
                      for blockage, soft in design.blockages)
        results.append((covered, f"keep-out of {name}: {halo:g} um, {halo_pins:g} um on the pin side"
                        + ("" if covered else " is missing")))

    # Inside the core and apart
    names = sorted(boxes)
    for index, name in enumerate(names):
        box = boxes[name]
        inside = box[0] >= core[0] - TOLERANCE and box[1] >= core[1] - TOLERANCE and \
            box[2] <= core[2] + TOLERANCE and box[3] <= core[3] + TOLERANCE
        if not inside:
            results.append((False, f"macro {name} lies outside the core"))
        for other in names[index + 1:]:
            second = boxes[other]
            if box[0] < second[2] and second[0] < box[2] and box[1] < second[3] and second[1] < box[3]:
                results.append((False, f"macros {name} and {other} overlap"))
    return results, boxes


def check_pins(design, boxes, core):
    results = []
    die = design.die
    rows = {"north": setting("MACRO_ROW_NORTH").split(), "south": setting("MACRO_ROW_SOUTH").split()}
    units = rtl_units.top_units(setting("TOP"))
    in_row = lambda name, row: rtl_units.unit_of(name, units) in rows[row]

    def edge(pin):
        distances = {"west": pin.x - die[0], "east": die[2] - pin.x, "south": pin.y - die[1], "north": die[3] - pin.y}
        return min(distances, key=distances.get)

    unplaced = [name for name, pin in design.pins.items() if pin.use == "SIGNAL" and not pin.placed]
    results.append((not unplaced, f"unplaced signal pins: {len(unplaced)}"))

    # Clock, reset and test on the south edge, on its layer
    south = [bit for port in setting("PINS_SOUTH").split() for bit in bits(design, port)]
    wrong = [name for name in south if edge(design.pins[name]) != "south"
             or design.pins[name].layers[:1] != [setting("PIN_LAYER_SOUTH")]]
    results.append((south and not wrong, f"south pins: {len(south)}, {len(wrong)} off the south edge or its layer"
                    + (f", such as {wrong[0]}" if wrong else "")))

    # Bus pins east and west, each west pin level with its east partner, in the lower half of the logic band
    band_low = max((box[3] for name, box in boxes.items() if in_row(name, "south")), default=core[1])
    band_high = min((box[1] for name, box in boxes.items() if in_row(name, "north")), default=core[3])
    for bundle in setting("PIN_BUNDLES").split():
        east_a, east_b, west = (bits(design, port) for port in bundle.split(":"))
        problems = []
        if not east_a or len({len(east_a), len(east_b), len(west)}) != 1:
            problems.append("ports of unequal width or missing")
        for first, second, opposite in zip(east_a, east_b, west):
            pins = [design.pins[name] for name in (first, second, opposite)]
            if [edge(pin) for pin in pins] != ["east", "east", "west"]:
                problems.append(f"{first}, {second}, {opposite} on the wrong edges")
            if abs(pins[0].y - pins[2].y) > TOLERANCE:
                problems.append(f"{opposite} at {pins[2].y:.2f} is not level with {first} at {pins[0].y:.2f}")
            if any(pin.layers[:1] != [setting("PIN_LAYER_SIDES")] for pin in pins):
                problems.append(f"{first} group is off layer {setting('PIN_LAYER_SIDES')}")
            if any(not band_low <= pin.y <= (band_low + band_high) / 2 for pin in pins):
                problems.append(f"{first} group lies outside the lower half of the logic band")
        results.append((not problems, f"bundle {bundle}: {len(east_a)} bits"
                        + (f", {len(problems)} faults, first: {problems[0]}" if problems else
                           ", east pairs with level west pins in the lower logic band")))

    # Every signal pin named by the settings, none on the north edge
    named = set(south) | {bit for bundle in setting("PIN_BUNDLES").split()
                          for port in bundle.split(":") for bit in bits(design, port)}
    stray = [name for name, pin in design.pins.items() if pin.use == "SIGNAL" and name not in named]
    results.append((not stray, f"signal pins that no setting places: {len(stray)}"
                    + (f", such as {stray[0]}" if stray else "")))
    return results


def check_layers(design, level):
    results = []
    limits_file = pathlib.Path(f"signoff/{level}.limits.toml")
    if not limits_file.is_file():
        return [(False, f"routing layers: {limits_file} is missing")]
    limits = tomllib.loads(limits_file.read_text()).get("routing", {})
    low, high = setting("SIGNAL_LAYERS").split("-")
    results.append((high == limits.get("top_layer"),
                    f"signal layers {low} to {high}, limit {limits.get('top_layer')}"))
    supply = setting("SUPPLY_PIN_LAYER")
    results.append((supply == limits.get("top_supply_layer"),
                    f"supply pin layer {supply}, limit {limits.get('top_supply_layer')}"))

    # Pins and wires below their limits
    high_signal = [name for name, pin in design.pins.items() if pin.use == "SIGNAL"
                   and any(layer_order(layer) > layer_order(high) for layer in pin.layers)]
    results.append((not high_signal, f"signal pins above {high}: {len(high_signal)}"))
    supply_pins = {name: pin for name, pin in design.pins.items() if pin.use in ("POWER", "GROUND")}
    wrong_supply = [name for name, pin in supply_pins.items() if set(pin.layers) != {supply}]
    results.append((supply_pins and not wrong_supply,
                    f"supply pins: {len(supply_pins)}, all on {supply}" if supply_pins and not wrong_supply
                    else f"supply pins: {len(supply_pins)}, off {supply}: {wrong_supply}"))
    above = {name for name, layers in design.special_layers.items()
             if any(layer_order(layer) > layer_order(supply) for layer in layers)}
    results.append((not above, f"supply wires above {supply}: {len(above)}"))

    # Tracks on the cells' grid on every signal layer
    for layer in [name for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
                  if layer_order(low) <= layer_order(name) <= layer_order(high)]:
        pitches = {axis: step for name, axis, _, step in design.tracks if name == layer}
        good = abs(pitches.get("X", 0) - 0.48) < 1e-6 and abs(pitches.get("Y", 0) - 0.42) < 1e-6
        results.append((good, f"tracks on {layer}: x {pitches.get('X')}, y {pitches.get('Y')} (wanted 0.48, 0.42)"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", choices=["placed", "final"], default="placed")
    args = parser.parse_args()

    level = os.environ.get("TOP", "")
    print(f"check_floorplan: reading {args.def_file} for {level} ({args.stage})")
    results = []
    try:
        design = def_reader.read(args.def_file)
        sizes = def_reader.lef_sizes([setting("STDCELL_LEF")] + setting("MACRO_LEFS").split())
        core = def_reader.core_box(design)
        checks = [("utilization", lambda: check_utilization(design, sizes, core, args.stage))]
        macro_results, boxes = check_macros(design, sizes, core)
        checks += [("macros", lambda: macro_results),
                   ("pins", lambda: check_pins(design, boxes, core)),
                   ("port buffers", lambda: port_buffers.check(design, sizes, os.environ)),
                   ("layers", lambda: check_layers(design, level)),
                   ("scan", lambda: check_scan.check(design, os.environ))]
        for name, run in checks:
            print(f"check_floorplan: {name}")
            for passed, message in run():
                print(f"  {'PASS' if passed else 'FAIL'} {message}")
                results.append(passed)
    except (KeyError, ValueError, OSError, AttributeError) as error:
        print(f"  FAIL the check could not run: {error}")
        results.append(False)
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
