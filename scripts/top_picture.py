#!/usr/bin/env python3
"""Top placement picture"""

import argparse
import collections
import os
import pathlib
import re

import klayout.db as kdb
import klayout.lay as klay

import def_reader

# Register colours by the top-level unit that holds them
UNITS = [
    ("stations", r"u_(partial|broadcast)_", 0xE6550D),
    ("combiner", r"u_combiner\.", 0x3182BD),
    ("canceller", r"u_canceller\.", 0x31A354),
    ("power map", r"u_srp\.", 0x9E4AC2),
    ("steering", r"u_steering\.", 0xD6A100),
    ("register port, lobe output, reset", r"u_(register_port|lobe_output|reset_sync)\.", 0x17BECF),
    ("other cells", r"", 0x9A9A9A),
]
PARTITION_COLOUR = 0xD9D9D9
SRAM_COLOUR = 0x525252
PIN_COLOUR = 0x000000


def layer(layout, styles, index, name, colour, fill=True, width=1):
    """A drawing layer, with its colour kept for the view."""
    styles.append((index, name, colour, fill, width))
    return layout.layer(index, 0, name)


def show(view, layout, styles):
    """Show the layout with each layer in its own colour."""
    view.show_layout(layout, False)
    view.clear_layers()
    for index, name, colour, fill, width in styles:
        node = klay.LayerPropertiesNode()
        node.source = f"{index}/0@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.width = width
        node.dither_pattern = 0 if fill else 1
        view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    # Read the layout and the masters' sizes
    design = def_reader.read(args.def_file)
    sizes = def_reader.lef_sizes([os.environ["STDCELL_LEF"]] + os.environ["MACRO_LEFS"].split())
    master = os.environ["PARTITION_MASTER"]
    scale = 1000
    die = [round(value * scale) for value in design.die]
    print(f"picture: {len(design.components)} components from {args.def_file}")

    layout = kdb.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("rossano_bf")
    view = klay.LayoutView()
    styles = []
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "40")
    view.set_config("text-font", "0")
    view.set_config("grid-visible", "false")

    # Registers by unit, other cells in grey
    unit_layers = [layer(layout, styles, 20 + index, name, colour) for index, (name, _, colour) in enumerate(UNITS)]
    counts = collections.Counter()
    for component in design.components.values():
        size = sizes.get(component.master)
        if size is None or size[2] == "BLOCK" or re.match(r"sg13g2_(fill|decap)", component.master):
            continue
        index = len(UNITS) - 1
        if component.master.startswith("sg13g2_sdf"):
            index = next(index for index, (_, pattern, _) in enumerate(UNITS) if re.match(pattern, component.name))
        counts[index] += 1
        box = kdb.Box(round(component.x * scale), round(component.y * scale),
                      round((component.x + size[0]) * scale), round((component.y + size[1]) * scale))
        top.shapes(unit_layers[index]).insert(box)
    legend = [(f"{name} ({counts[index]})", colour) for index, (name, _, colour) in enumerate(UNITS)]

    # Partitions, SRAMs, die and pins
    partitions = layer(layout, styles, 1, "partitions", PARTITION_COLOUR)
    srams = layer(layout, styles, 2, "SRAMs", SRAM_COLOUR)
    outline = layer(layout, styles, 3, "die", 0x000000, fill=False, width=2)
    pins = layer(layout, styles, 4, "pins", PIN_COLOUR)
    labels = layer(layout, styles, 5, "labels", 0x000000)
    for component in design.components.values():
        size = sizes.get(component.master)
        if size is None or size[2] != "BLOCK":
            continue
        box = kdb.Box(round(component.x * scale), round(component.y * scale),
                      round((component.x + size[0]) * scale), round((component.y + size[1]) * scale))
        top.shapes(partitions if component.master == master else srams).insert(box)
        if component.master == master:
            text = f"{component.name} {component.orientation}"
            top.shapes(labels).insert(kdb.Text(text, kdb.Trans(box.center())))
    top.shapes(outline).insert(kdb.Box(*die))
    marker = round(8 * scale)
    for pin in design.pins.values():
        if pin.placed and pin.use == "SIGNAL":
            x, y = round(pin.x * scale), round(pin.y * scale)
            top.shapes(pins).insert(kdb.Box(x - marker, y - marker, x + marker, y + marker))

    # Legend beside the die
    key = layer(layout, styles, 6, "legend", 0x000000)
    step = round(70 * scale)
    for index, (text, colour) in enumerate(legend):
        swatch = layer(layout, styles, 30 + index, f"key {index}", colour)
        y = die[3] - (index + 1) * step
        top.shapes(swatch).insert(kdb.Box(die[2] + step, y, die[2] + 2 * step, y + round(50 * scale)))
        label = kdb.Text(text, kdb.Trans(die[2] + round(2.3 * step), y + round(25 * scale)))
        label.valign = kdb.VAlign.VAlignCenter
        top.shapes(key).insert(label)

    show(view, layout, styles)
    view.max_hier()
    view.zoom_box(kdb.DBox(-100, -100, design.die[2] + 1700, design.die[3] + 100))
    height = round(args.width * (design.die[3] + 200) / (design.die[2] + 1800))
    args.out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(args.out), args.width, height)
    print(f"picture: wrote {args.out}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
