#!/usr/bin/env python3
"""Bus track count on damaged inputs"""

import argparse
import pathlib
import re
import subprocess
import sys


def missing(text):
    """Give a layout path that holds no file."""
    return None


def garbled_route(text):
    """Put a bracket where a wire's point should open."""
    return text.replace("NEW Metal3 ( ", "NEW Metal3 [ ", 1)


def unknown_layer(text):
    """Route one wire on a layer that the technology does not have."""
    return text.replace("NEW Metal4 ( ", "NEW Metal7 ( ", 1)


def truncated(text):
    """Cut the layout off in the middle of its nets."""
    return text[:text.index("\nNETS ") + (len(text) - text.index("\nNETS ")) // 2]


def station_unplaced(text):
    """Take the placement off one station flop."""
    return re.sub(r"(- u_partial_align1\S* \S+ )\+ PLACED \( -?\d+ -?\d+ \) \S+", r"\1+ UNPLACED", text, count=1)


def station_data_cut(text):
    """Take one station flop's data pin off its net."""
    return re.sub(r" \( u_partial_strip0\S* D \)", "", text, count=1)


def sparse_tracks(text):
    """Space the horizontal tracks of Metal3 and Metal5 200 times wider."""
    def widen(match):
        return f"{match.group(1)}{int(match.group(2)) * 200} LAYER {match.group(3)} ;"
    return re.sub(r"^(TRACKS Y -?\d+ DO \d+ STEP )(\d+) LAYER (Metal3|Metal5) ;", widen, text, flags=re.M)


# Name, damage to the layout, LEF left out, exit code and a word of the message that must come
CASES = [
    ("intact", None, None, 0, "PASS every segment"),
    ("missing_layout", missing, None, 2, "does not exist"),
    ("truncated", truncated, None, 2, "no END"),
    ("garbled_route", garbled_route, None, 2, "cannot read '['"),
    ("unknown_layer", unknown_layer, None, 2, "unknown layer 'Metal7'"),
    ("station_unplaced", station_unplaced, None, 2, "is not placed"),
    ("station_data_cut", station_data_cut, None, 2, "nothing drives the data pin"),
    ("sparse_tracks", sparse_tracks, None, 1, "FAIL Vertical channel"),
    ("partition_view_missing", None, "beam_partition", 2, "no LEF gives the partition"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path, help="a folder for the damaged copies")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    text = args.def_file.read_text()
    script = pathlib.Path(__file__).with_name("bus_tracks.py")

    missed = 0
    for name, damage, left_out, code, keyword in CASES:
        # Write the damaged copy
        path = args.def_file
        if damage is not None:
            damaged = damage(text)
            if damaged == text:
                print(f"FAIL {name}: the damage found nothing to change")
                missed += 1
                continue
            path = args.out / f"{name}.def"
            path.unlink(missing_ok=True)
            if damaged is not None:
                path.write_text(damaged)
        lefs = [str(lef) for lef in args.lef if left_out is None or left_out not in lef.name]

        # Run the count and look for the expected exit and message
        run = subprocess.run([sys.executable, str(script), "--def", str(path), "--lef", *lefs, "--run", "selftest",
                              "--out", str(args.out / f"{name}.rst")], capture_output=True, text=True)
        found = [line for line in run.stdout.splitlines() if keyword in line]
        if path != args.def_file:
            path.unlink(missing_ok=True)
        if run.returncode == code and found:
            print(f"PASS {name}: exit {run.returncode}, {found[0].strip()[:150]}")
        else:
            last = (run.stdout.strip().splitlines() or run.stderr.strip().splitlines() or [""])[-1]
            print(f"FAIL {name}: exit {run.returncode}, expected {code} with '{keyword}', last line '{last[:150]}'")
            missed += 1
    print(f"{len(CASES) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
