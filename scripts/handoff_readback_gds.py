#!/usr/bin/env python3
"""Hand-off GDS read back in KLayout"""

import argparse
import collections
import json
import pathlib

import klayout.db

import def_reader


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the final layout's DEF")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # Read the GDS
    print(f"handoff_readback_gds: reading {args.gds}")
    layout = klayout.db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    result = {"top_cells": tops, "cells": layout.cells(), "dbu_um": layout.dbu}

    # Cells that hold no shape anywhere below them lost their layout in the merge
    result["empty_cells"] = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())

    # Box of the single top cell, and its placed cells by name
    if len(tops) == 1:
        top = layout.top_cells()[0]
        box = top.dbbox()
        result["box_um"] = [box.left, box.bottom, box.right, box.top]
        placed = collections.Counter()
        for instance in top.each_inst():
            placed[layout.cell(instance.cell_index).name] += instance.size()
        result["placed"] = dict(placed)

    # The DEF's die and components by master
    print(f"handoff_readback_gds: reading {args.def_file}")
    design = def_reader.read(args.def_file)
    result["die_um"] = list(design.die)
    result["def_components"] = dict(collections.Counter(component.master for component in design.components.values()))
    args.out.write_text(json.dumps(result, indent=1))
    print(f"handoff_readback_gds: {len(tops)} top cells, {result['cells']} cells, written to {args.out}")


if __name__ == "__main__":
    main()
