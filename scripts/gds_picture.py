#!/usr/bin/env python3
"""Picture of a final GDS"""

import argparse
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--layers", required=True, type=pathlib.Path, help="the kit's layer properties (.lyp)")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()
    for path in (args.gds, args.layers):
        if not path.is_file():
            sys.exit(f"gds picture: FAIL {path} is missing")

    # Draw every level of the hierarchy at the die's aspect ratio
    print(f"gds picture: drawing {args.gds}", flush=True)
    view = lay.LayoutView()
    view.load_layout(str(args.gds), True)
    view.load_layer_props(str(args.layers))
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(str(args.out), args.width, height, 0, 0, 0, db.DBox(), False)
    print(f"gds picture: {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()
