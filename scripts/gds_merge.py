#!/usr/bin/env python3
"""Routed layout to GDS"""

import argparse
import pathlib
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--lef", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--gds", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--tech", required=True, type=pathlib.Path, help="KLayout technology file")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Read the routed design with the views it was made from
    # Paths are made absolute, because the reader takes relative ones from the DEF's folder and
    # silently drops the vias that it then cannot find.
    technology = kdb.Technology()
    technology.load(str(args.tech.resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(path.resolve()) for path in args.lef]
    if config.map_file:
        config.map_file = str((args.tech.parent / config.map_file).resolve())
    options.lefdef_config = config
    layout = kdb.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(str(args.def_file), options)
    top = layout.top_cell()

    # Collect the layouts of the cells and SRAMs
    library = {}
    sources = []
    for path in args.gds:
        source = kdb.Layout()
        source.read(str(path))
        sources.append(source)
        for cell in source.each_cell():
            library.setdefault(cell.name, cell)
        print(f"gds: {path.name} holds {source.cells()} cells")

    # Replace each abstract that the design places by its layout
    placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    missing = []
    replaced = 0
    for name in sorted(placed):
        cell = layout.cell(name)
        if name.startswith("VIA_") or name.startswith("via"):
            continue
        if name not in library:
            missing.append(name)
            continue
        cell.clear()
        cell.copy_tree(library[name])
        replaced += 1
    print(f"gds: {replaced} cell layouts taken from the kit")
    if missing:
        print(f"gds: FAIL no layout for {', '.join(missing)}")
        sys.exit(1)

    # Fail on cells that the copy has named twice, which GDS cannot hold
    names = [cell.name for cell in layout.each_cell()]
    doubles = sorted({name for name in names if names.count(name) > 1})
    if doubles:
        print(f"gds: FAIL cell names used twice: {', '.join(doubles[:10])}")
        sys.exit(1)

    # Write the design's top cell alone
    layout.cleanup()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.add_cell(top.cell_index())
    layout.write(str(args.out), save)
    print(f"gds: wrote {args.out}, top cell {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
