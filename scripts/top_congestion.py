#!/usr/bin/env python3
"""Routed nets against tracks in the top's strip and channels"""

import argparse
import os
import pathlib
import re
import sys

import def_reader

# Preferred direction and track pitch of each signal layer
LAYERS = {"Metal2": ("V", 0.48), "Metal3": ("H", 0.42), "Metal4": ("V", 0.48), "Metal5": ("H", 0.42),
          "TopMetal1": ("V", 2.28)}
# Layers that each kind of block takes from the top
SRAM_BLOCKS = {"Metal2", "Metal3", "Metal4"}
PARTITION_BLOCKS = set(LAYERS)


def read_guides(path):
    """Guide boxes in um by layer, each with its net, that run along their layer for more than one gcell.

    A guide of a single gcell is a pin's access or a via's landing, not a wire through the gcell."""
    boxes = {layer: [] for layer in LAYERS}
    net = None
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5 and fields[4] in boxes:
            x1, y1, x2, y2 = (int(value) / 1000.0 for value in fields[:4])
            boxes[fields[4]].append((net, x1, y1, x2, y2))
    gcell = min(min(x2 - x1, y2 - y1) for layer in boxes.values() for _, x1, y1, x2, y2 in layer)
    for layer, (direction, _) in LAYERS.items():
        boxes[layer] = [box for box in boxes[layer]
                        if (box[3] - box[1] if direction == "H" else box[4] - box[2]) > gcell * 1.5]
    return boxes


def read_straps(path):
    """Supply straps as boxes in um by layer, from the DEF's special nets."""
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    straps = {layer: [] for layer in LAYERS}
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
            text):
        if layer not in straps:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        half = int(width) / 2.0
        x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
        if y1 == y2:
            box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        else:
            box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        straps[layer].append(tuple(value / units for value in box))
    return straps


def covered(spans, low, high):
    """Length of [low, high] that a list of spans covers."""
    total = 0.0
    edge = low
    for start, end in sorted(spans):
        start, end = max(start, edge), min(end, high)
        if end > start:
            total += end - start
            edge = end
    return total


def east_pin_band(path, master):
    """Lowest and highest east-edge signal pin of a macro, from the south edge of its outline."""
    text = pathlib.Path(path).read_text()
    body = re.search(rf"^MACRO\s+{re.escape(master)}(.*?)^END\s+{re.escape(master)}", text, re.S | re.M).group(1)
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", body).group(1))
    heights = []
    for _, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        for box in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin):
            x1, y1, x2, y2 = (float(value) for value in box)
            if x2 >= width - 0.001:
                heights.append((y1 + y2) / 2)
    return min(heights), max(heights)


def count_cut(cut, guides, straps, blocks, reserve):
    """Nets across one cut line and the tracks left to them, per layer that crosses it."""
    name, axis, position, low, high = cut
    direction = "H" if axis == "x" else "V"
    rows = []
    for layer, (preferred, pitch) in LAYERS.items():
        if preferred != direction:
            continue

        # Nets whose guides on this layer run across the line within the span
        nets = set()
        for net, x1, y1, x2, y2 in guides[layer]:
            across, along = ((x1, x2), (y1, y2)) if axis == "x" else ((y1, y2), (x1, x2))
            if across[0] < position < across[1] and along[0] < high and along[1] > low:
                nets.add(net)

        # Tracks left after blocks and supply straps, then after the router's reserve
        taken = []
        for box, layers in blocks:
            across, along = ((box[0], box[2]), (box[1], box[3])) if axis == "x" else ((box[1], box[3]), (box[0], box[2]))
            if layer in layers and across[0] <= position <= across[1]:
                taken.append(along)
        for box in straps[layer]:
            across, along = ((box[0], box[2]), (box[1], box[3])) if axis == "x" else ((box[1], box[3]), (box[0], box[2]))
            if across[0] <= position <= across[1]:
                taken.append((along[0] - pitch / 2, along[1] + pitch / 2))
        tracks = int(((high - low) - covered(taken, low, high)) / pitch)
        if tracks > 0:
            rows.append((name, layer, len(nets), tracks, tracks * (1.0 - reserve.get(layer, 0.0))))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guides", required=True, help="the global router's guides")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Partitions and SRAMs by query
    design = def_reader.read(args.def_file)
    lefs = os.environ["MACRO_LEFS"].split()
    sizes = def_reader.lef_sizes(lefs)
    master = os.environ["PARTITION_MASTER"]
    partitions, srams = [], []
    for component in design.components.values():
        size = sizes.get(component.master)
        if size is None or size[2] != "BLOCK":
            continue
        box = (component.x, component.y, component.x + size[0], component.y + size[1])
        (partitions if component.master == master else srams).append(box)
    if len(partitions) != 4 or not srams:
        sys.exit(f"congestion: found {len(partitions)} partitions and {len(srams)} SRAMs, not 4 and some")
    blocks = [(box, PARTITION_BLOCKS) for box in partitions] + [(box, SRAM_BLOCKS) for box in srams]

    # Channel, column and strip edges from the partitions
    west = sorted({box[0] for box in partitions})
    south = sorted({box[1] for box in partitions})
    width = partitions[0][2] - partitions[0][0]
    height = partitions[0][3] - partitions[0][1]
    channel_x = (west[0] + width, west[1])
    channel_y = (south[0] + height, south[1])
    strip = (west[1] + width, design.die[2])
    centre = sum(channel_y) / 2
    srams.sort(key=lambda box: -box[3])

    # The partitions' bus pins on their east edge, mirrored in the south row
    lef = next(path for path in lefs if master in def_reader.lef_sizes([path]))
    low, high = east_pin_band(lef, master)
    bands = {"south": (south[0] + height - high, south[0] + height - low), "north": (south[1] + low, south[1] + high)}

    # Cut lines through the channels, the strip's edge, its centre line and its SRAM stack, off the gcell grid
    shift = 0.17
    cuts = [
        ("horizontal channel, west column", "x", west[0] + width / 2 + shift, *channel_y),
        ("horizontal channel, mouth at the strip", "x", strip[0] - 20 + shift, *channel_y),
        ("vertical channel, south row", "y", south[0] + height / 2 + shift, *channel_x),
        ("vertical channel, north row", "y", south[1] + height / 2 + shift, *channel_x),
        ("strip west edge, south row's bus pins", "x", strip[0] + 10 + shift, *bands["south"]),
        ("strip west edge, north row's bus pins", "x", strip[0] + 10 + shift, *bands["north"]),
        ("strip across the centre line", "y", centre + shift, *strip),
    ]
    for index, box in enumerate(srams):
        middle = (box[1] + box[3]) / 2 + shift
        cuts.append((f"strip beside SRAM {index + 1}, free column", "y", middle, strip[0], box[0]))
        cuts.append((f"strip over SRAM {index + 1}", "y", middle, box[0], box[2]))
    cuts.append(("strip below the SRAMs", "y", srams[-1][1] - 20 + shift, *strip))

    # Count and print the table
    guides = read_guides(args.guides)
    straps = read_straps(args.def_file)
    reserve = {pair.split(":")[0]: float(pair.split(":")[1]) for pair in os.environ["ROUTE_LAYER_ADJUSTMENTS"].split()}
    lines = [f"{'cut':42} {'layer':10} {'nets':>6} {'tracks':>7} {'routable':>9} {'use':>5}"]
    worst = (0.0, "")
    for cut in cuts:
        for name, layer, nets, tracks, routable in count_cut(cut, guides, straps, blocks, reserve):
            use = 100.0 * nets / routable
            lines.append(f"{name:42} {layer:10} {nets:6d} {tracks:7d} {routable:9.0f} {use:4.0f}%")
            worst = max(worst, (use, f"{name} on {layer}"))
    lines.append("tracks: free of blocks and supply straps; routable: less the share left to the detailed router")
    lines.append(f"busiest: {worst[1]} at {worst[0]:.0f}% of its routable tracks")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
