#!/usr/bin/env python3
"""RTL sources of a level"""

import argparse
import json
import pathlib
import sys


def from_design(path):
    design = json.loads(path.read_text())
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    return design["files"], design.get("inc") or [], defines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("part", choices=["files", "inc", "defines", "source"])
    parser.add_argument("level")
    parser.add_argument("--source", default="", help="a design JSON or file list in place of the search")
    args = parser.parse_args()

    # Find the level's source list
    candidates = [pathlib.Path(args.source)] if args.source else [
        pathlib.Path(f"designs/{args.level}.json"),
        pathlib.Path("design.json"),
        pathlib.Path(f"flow/{args.level}/rtl.f"),
    ]
    for path in candidates:
        if not path.is_file():
            continue
        if path.suffix == ".json":
            if path.name == "design.json" and json.loads(path.read_text()).get("top") != args.level:
                continue
            files, includes, defines = from_design(path)
        else:
            files = []
            for line in path.read_text().splitlines():
                if line.strip() and not line.startswith("#"):
                    matches = sorted(str(match) for match in pathlib.Path().glob(line.strip()))
                    files += [name for name in matches or [line.strip()] if name not in files]
            includes, defines = [], []
        break
    else:
        sys.exit(f"rtl_files: no source list for {args.level}")

    # Print the part asked for
    if args.part == "source":
        print(path)
    else:
        print(" ".join({"files": files, "inc": includes, "defines": defines}[args.part]))


if __name__ == "__main__":
    main()
