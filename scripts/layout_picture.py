#!/usr/bin/env python3
"""Layout pictures"""

import argparse
import collections
import csv
import os
import pathlib
import re
import struct
import sys
import types
import zlib

import klayout.db as kdb
import klayout.lay as klay

import def_reader

GROUPS = [
    ("SRAM", "#b0b0b0"),
    ("decimator", "#1f5fbf"),
    ("MAC lanes", "#d62728"),
    ("sample store", "#2ca02c"),
    ("tables", "#ff7f0e"),
    ("lobe delays", "#9467bd"),
    ("control and stations", "#17becf"),
    ("clock gates", "#8c6d00"),
    ("port and repair buffers", "#e377c2"),
    ("other logic", "#d8d8d8"),
]
UNITS = {
    "u_decimator": "decimator",
    "g_lane": "MAC lanes",
    "u_store": "sample store",
    "u_grid": "tables",
    "u_coefficients": "tables",
    "u_lobes": "lobe delays",
    "u_sequencer": "control and stations",
    "u_receiver": "control and stations",
    "u_output": "control and stations",
    "u_stations": "control and stations",
}
REPAIR = re.compile(r"^(rebuffer|fanout|input|output|load_slew|max_length|max_cap|hold|split)\d+$")
NOTE = {"source": "the flow"}
SHADES = [(0.5, "#e8f0ff"), (0.7, "#a6c8ff"), (0.8, "#5f9cff"), (0.9, "#ffb000"), (1.0, "#ff5000"),
          (float("inf"), "#b00000")]


def group_of(name, master, sizes):
    if sizes.get(master, (0, 0, ""))[2] == "BLOCK":
        return "SRAM"
    if master == os.environ["CLOCK_GATE_CELL"]:
        return "clock gates"
    if REPAIR.match(name):
        return "port and repair buffers"
    first = re.sub(r"\[\d+\]$", "", re.split(r"[./]", name)[0])
    return UNITS.get(first, "other logic")


def footprint(component, size):
    width, height = size[0], size[1]
    if component.orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def render(layout, top, colours, legend, out, width, outline_only=()):
    """Draw each layer in its colour, with the legend beside the die."""
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "24")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.set_config("no-stipple", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for layer, colour in colours.items():
        node = klay.LayerProperties()
        node.source = f"{layer}/0@{index + 1}"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16) if layer != 0 else 0x000000
        node.dither_pattern = 1 if layer == 0 or layer in outline_only else 0
        node.width = 2 if layer in outline_only else 1
        view.insert_layer(view.end_layers(), node)
    text = klay.LayerProperties()
    text.source = f"{legend}/0@{index + 1}"
    text.frame_color = 0x000000
    view.insert_layer(view.end_layers(), text)
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = round(width * box.height() / box.width())
    view.save_image(str(out), width, height)
    label_png(out, f"Written by scripts/layout_picture.py from {NOTE['source']}")
    print(f"layout_picture: wrote {out} ({width} x {height} pixels)")


def label_png(path, text):
    """Put a comment chunk ahead of the image's end."""
    data = path.read_bytes()
    end = data.rindex(b"IEND") - 4
    body = b"Comment\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    path.write_bytes(data[:end] + chunk + data[end:])


def new_layout(design):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    outline = layout.layer(0, 0)
    x1, y1, x2, y2 = design.die
    top.shapes(outline).insert(kdb.DBox(x1, y1, x2, y2))
    return layout, top


def add_legend(layout, top, design, entries):
    """Swatches and names to the right of the die."""
    text_layer = layout.layer(100, 0)
    x = design.die[2] + 60
    y = design.die[3] - 40
    for layer, label in entries:
        top.shapes(layout.layer(layer, 0)).insert(kdb.DBox(x, y - 30, x + 40, y))
        top.shapes(text_layer).insert(kdb.DText(label, kdb.DTrans(x + 60, y - 30)))
        y -= 60
    # Text counts as a point in the bounding box, so an empty text marks where the labels end
    top.shapes(text_layer).insert(kdb.DText("", kdb.DTrans(x + 850, y)))
    return 100


def placement(args):
    design = def_reader.read(args.def_file)
    sizes = def_reader.lef_sizes(args.lef)
    layout, top = new_layout(design)
    numbers = {name: index + 1 for index, (name, _) in enumerate(GROUPS)}
    counts = collections.Counter()
    for name, component in design.components.items():
        size = sizes.get(component.master)
        if size is None:
            sys.exit(f"layout_picture: no LEF size for {component.master}")
        group = group_of(name, component.master, sizes)
        counts[group] += 1
        top.shapes(layout.layer(numbers[group], 0)).insert(kdb.DBox(*footprint(component, size)))
    for name, _ in GROUPS:
        print(f"layout_picture: {counts[name]:6d} {name}")
    colours = {0: "#ffffff"} | {numbers[name]: colour for name, colour in GROUPS}
    legend = add_legend(layout, top, design, [(numbers[name], name) for name, _ in GROUPS])
    render(layout, top, colours, legend, args.out, args.width)


def congestion(args):
    design = def_reader.read(args.def_file)
    sizes = def_reader.lef_sizes(args.lef)
    with open(args.gcells) as table:
        cells = list(csv.DictReader(table))
    if not cells:
        sys.exit(f"layout_picture: {args.gcells} holds no gcell")

    # Use over capacity of each gcell and layer, as the router counts them
    layers = collections.defaultdict(list)
    totals = collections.defaultdict(lambda: [0.0, 0.0])
    places = {}
    for cell in cells:
        capacity, usage = float(cell["capacity"]), float(cell["usage"])
        share = usage / capacity if capacity > 0 else (0.0 if usage == 0 else float("inf"))
        layers[cell["layer"]].append(share)
        key = (int(cell["column"]), int(cell["row"]))
        places[key] = (float(cell["x_um"]), float(cell["y_um"]))
        totals[key][0] += usage
        totals[key][1] += capacity

    # Per-layer figures
    lines = [f"Congestion at global route, from {args.gcells}",
             "Use counts the router's wires, blockages and the share of each layer kept back for detailed routing.",
             "", f"{'Layer':8} {'Gcells':>7} {'Mean use %':>11} {'Max use %':>10} {'Over 90%':>9} {'Over 100%':>10}"]
    for layer, shares in layers.items():
        lines.append(f"{layer:8} {len(shares):7d} {100 * sum(shares) / len(shares):11.1f} {100 * max(shares):10.1f} "
                     f"{sum(1 for share in shares if share > 0.9):9d} {sum(1 for share in shares if share > 1.0):10d}")

    # Coarse map of the busiest gcell in each tile, all signal layers together
    worst = {key: usage / capacity if capacity > 0 else 0.0 for key, (usage, capacity) in totals.items()}
    columns = max(column for column, _ in worst) + 1
    rows = max(row for _, row in worst) + 1
    step = args.tile_gcells
    lines += ["", f"Use of all signal layers in the busiest gcell of each block of {step} x {step} gcells, % (north first)"]
    for top_row in reversed(range(0, rows, step)):
        values = []
        for left in range(0, columns, step):
            block = [worst.get((column, row), 0.0) for column in range(left, min(left + step, columns))
                     for row in range(top_row, min(top_row + step, rows))]
            values.append(f"{min(999, round(100 * max(block))):4d}")
        lines.append("".join(values))
    args.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:4 + len(layers)]))
    print(f"layout_picture: wrote {args.table}")

    # Map of every gcell, with the SRAMs outlined
    layout, top = new_layout(design)
    xs = sorted({x for x, _ in places.values()})
    ys = sorted({y for _, y in places.values()})
    pitch_x = xs[1] - xs[0]
    pitch_y = ys[1] - ys[0]
    for key, share in worst.items():
        x, y = places[key]
        shade = next(index for index, (limit, _) in enumerate(SHADES) if share <= limit)
        box = kdb.DBox(x, y, min(design.die[2], x + pitch_x), min(design.die[3], y + pitch_y))
        top.shapes(layout.layer(shade + 1, 0)).insert(box)
    sram = len(SHADES) + 1
    for component in design.components.values():
        size = sizes.get(component.master, (0, 0, ""))
        if size[2] == "BLOCK":
            top.shapes(layout.layer(sram, 0)).insert(kdb.DBox(*footprint(component, size)))
    colours = {0: "#ffffff"} | {index + 1: colour for index, (_, colour) in enumerate(SHADES)} | {sram: "#606060"}
    labels = [(index + 1, f"use up to {round(100 * limit)}%" if limit != float("inf") else "over 100%")
              for index, (limit, _) in enumerate(SHADES)] + [(sram, "SRAM")]
    legend = add_legend(layout, top, design, labels)
    render(layout, top, colours, legend, args.out, args.width, outline_only={sram})


def eco(args):
    """Start cells in grey and the cells that an ECO added in colour, around the added cells"""
    design = def_reader.read(args.def_file)
    start = def_reader.read(args.start)
    sizes = def_reader.lef_sizes(args.lef)
    fill = re.compile(r"sg13g2_fill_\d+$")
    added = [name for name, component in design.components.items()
             if name not in start.components and not fill.match(component.master)]
    if not added:
        sys.exit("layout_picture: the ECO added no cell")
    patch = [name for name in added if name.startswith("eco_") or "lobe_mute" in name]
    boxes = [footprint(design.components[name], sizes[design.components[name].master]) for name in patch or added]
    window = (min(box[0] for box in boxes) - 30, min(box[1] for box in boxes) - 30,
              max(box[2] for box in boxes) + 30, max(box[3] for box in boxes) + 30)
    frame = types.SimpleNamespace(die=window)
    layout, top = new_layout(frame)
    groups = [("start cells", "#c0c0c0"), ("cells of the patch", "#d00000"), ("repair cells", "#ff9000")]
    counts = collections.Counter()
    for name, component in design.components.items():
        size = sizes.get(component.master)
        if size is None:
            sys.exit(f"layout_picture: no LEF size for {component.master}")
        box = footprint(component, size)
        if fill.match(component.master) or box[2] < window[0] or box[0] > window[2] or box[3] < window[1] \
                or box[1] > window[3]:
            continue
        group = 1 if name in start.components else 2 if name in patch else 3
        counts[group] += 1
        clipped = (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))
        top.shapes(layout.layer(group, 0)).insert(kdb.DBox(*clipped))
    for number, (name, _) in enumerate(groups, start=1):
        print(f"layout_picture: {counts[number]:6d} {name} in the window")
    colours = {0: "#ffffff"} | {number: colour for number, (_, colour) in enumerate(groups, start=1)}
    legend = add_legend(layout, top, frame, [(number, name) for number, (name, _) in enumerate(groups, start=1)])
    render(layout, top, colours, legend, args.out, args.width)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["placement", "congestion", "eco"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--gcells", help="the router's gcell table")
    parser.add_argument("--table", type=pathlib.Path)
    parser.add_argument("--tile-gcells", type=int, default=8)
    parser.add_argument("--start", help="the ECO's start DEF")
    parser.add_argument("--run", default="", help="the run that made the layout, for the picture's comment")
    args = parser.parse_args()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    print(f"layout_picture: {args.kind} of {args.def_file}")
    NOTE["source"] = args.def_file + (f" of run {args.run}" if args.run else "")
    if args.kind == "placement":
        placement(args)
    elif args.kind == "eco":
        if not args.start:
            sys.exit("layout_picture: eco needs --start")
        eco(args)
    else:
        if not args.gcells or not args.table:
            sys.exit("layout_picture: congestion needs --gcells and --table")
        congestion(args)


if __name__ == "__main__":
    main()
