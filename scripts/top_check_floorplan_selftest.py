#!/usr/bin/env python3
"""Top floorplan check on damaged layouts"""

import argparse
import os
import pathlib
import re
import subprocess
import sys


def move_component(text, name, dx=0, dy=0, orientation=None):
    """Shift a placed component, in database units, or turn it."""
    def change(match):
        x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
        return f"{match.group(1)}( {x} {y} ) {orientation or match.group(4)} ;"
    pattern = rf"(- {re.escape(name)} \S+ \+ (?:FIXED|PLACED) )\( (-?\d+) (-?\d+) \) (\S+) ;"
    return re.sub(pattern, change, text, count=1)


def move_pin(text, name, x=None, y=None):
    """Put a pin somewhere else, in database units."""
    def change(match):
        return f"{match.group(1)}{x if x is not None else match.group(2)} {y if y is not None else match.group(3)} )"
    pattern = rf"(- {re.escape(name)} \+ NET.*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+) \)"
    return re.sub(pattern, change, text, count=1, flags=re.S)


def die_top(text):
    return int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1))


def component_place(text, name):
    match = re.search(rf"- {re.escape(name)} \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
    return int(match.group(1)), int(match.group(2))


def south_row_unmirrored(text):
    """Place u_part2 upright."""
    return move_component(text, "u_part2", orientation="N")


def channel_widened(text):
    """Move the east column 5 um further east."""
    return move_component(move_component(text, "u_part1", dx=5000), "u_part2", dx=5000)


def partition_off_track(text):
    """Lift the south row by 0.1 um, off the side pins' tracks."""
    return move_component(move_component(text, "u_part2", dy=100), "u_part3", dy=100)


def sram_flipped(text):
    """Turn the coefficient SRAM upside down."""
    return move_component(text, "u_canceller.u_coefficients.u_macro", orientation="FS")


def sram_stack_swapped(text):
    """Swap the history and power map SRAMs."""
    first = component_place(text, "u_canceller.u_histories.u_macro")
    second = component_place(text, "u_srp.u_power_map.u_macro")
    text = move_component(text, "u_canceller.u_histories.u_macro", second[0] - first[0], second[1] - first[1])
    return move_component(text, "u_srp.u_power_map.u_macro", first[0] - second[0], first[1] - second[1])


def pdm_register_south(text):
    """Move one PDM input register to the south of the strip."""
    name = re.search(r"- (u_steering\.pdm_held\S*) \S+ \+ (?:FIXED|PLACED)", text).group(1)
    x, y = component_place(text, name)
    return move_component(text, name, dy=200000 - y)


def strip_edge(text):
    """The strip's west edge in database units, from the east partitions' place and the partition's width."""
    lefs = os.environ["MACRO_LEFS"].split()
    master = os.environ["PARTITION_MASTER"]
    partition = next(pathlib.Path(lef).read_text() for lef in lefs if master in pathlib.Path(lef).read_text())
    width = float(re.search(rf"MACRO {master}.*?SIZE ([\d.]+) BY", partition, re.S).group(1))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return component_place(text, "u_part1")[0] + round(width * units), units


def station_in_lane(text):
    """Move one station flop against the strip's west edge, into the lane."""
    name = re.search(r"- (u_partial_align\S*) \S+ \+ (?:FIXED|PLACED)", text).group(1)
    strip, units = strip_edge(text)
    x, _ = component_place(text, name)
    return move_component(text, name, dx=strip + 2 * units - x)


def cell_in_channel_mouth(text):
    """Move one station flop into the mouth of the horizontal channel."""
    name = re.search(r"- (u_partial_align\S*) \S+ \+ (?:FIXED|PLACED)", text).group(1)
    strip, units = strip_edge(text)
    north = component_place(text, "u_part1")[1]
    x, y = component_place(text, name)
    return move_component(text, name, dx=strip - 50 * units - x, dy=north - 15 * units - y)


def clock_north(text):
    """Move the clock pin to the north edge."""
    return move_pin(text, "clk", y=die_top(text) - 360)


def pdm_over_partition(text):
    """Move a PDM pin over the north-west partition."""
    return move_pin(text, "pdm_data[0]", x=1000000)


def chain_broken(text):
    """Take one flop's scan data pin off its net."""
    return re.sub(r" \( (\S+) SCD \)", "", text, count=1)


def partition_chain_cut(text):
    """Take a partition's scan input off its port."""
    return text.replace(" ( u_part1 scan_in[2] )", "", 1)


def port_buffer_moved(text, port):
    """Move the buffer of one port 200 um from its pin."""
    net = re.search(rf"^\s+- {re.escape(port)} \( PIN {re.escape(port)} \)(.*)$", text, re.M)
    if net is None:
        return text
    owner = re.search(r"\( (\S+) [AX] \)", net.group(1))
    if owner is None:
        return text
    pattern = rf"(^\s+- {re.escape(owner.group(1))} \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))"
    return re.sub(pattern, lambda match: f"{match.group(1)}{abs(int(match.group(2)) - 200000)}{match.group(3)}",
                  text, count=1, flags=re.M)


CASES = [
    ("south_row_unmirrored", south_row_unmirrored, None, "partition u_part2"),
    ("channel_widened", channel_widened, None, "vertical channel"),
    ("partition_off_track", partition_off_track, None, "partition pins on the tracks"),
    ("sram_flipped", sram_flipped, None, "SRAM u_canceller.u_coefficients"),
    ("sram_stack_swapped", sram_stack_swapped, None, "SRAM stack"),
    ("pdm_register_south", pdm_register_south, None, "region pdm_input"),
    ("station_in_lane", station_in_lane, None, "strip edge lane"),
    ("cell_in_channel_mouth", cell_in_channel_mouth, None, "channel mouth"),
    ("clock_on_north_edge", clock_north, None, "clock and reset pins"),
    ("pdm_pin_over_partition", pdm_over_partition, None, "PDM pins"),
    ("chain_broken", chain_broken, None, "chain"),
    ("partition_chain_cut", partition_chain_cut, None, "partition chains"),
    ("port_buffer_moved", lambda text: port_buffer_moved(text, "reg_wdata[2]"), None, "port buffer reach"),
    ("partition_pin_off_level", None, "partial_pass_in[5]", "level with"),
]


def lift_lef_pin(lef_text, pin):
    """Raise one pin of the partition's LEF by a track."""
    def move(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
        return f"{match.group(1)}{x1:g} {y1 + 0.42:g} {x2:g} {y2 + 0.42:g} ;"
    pattern = rf"(PIN {re.escape(pin)}\n.*?RECT\s+)([\d.]+ [\d.]+ [\d.]+ [\d.]+) ;"
    return re.sub(pattern, move, lef_text, count=1, flags=re.S)


def failures(def_file, stage, environment):
    run = subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("top_check_floorplan.py")),
                          "--def", str(def_file), "--stage", stage], capture_output=True, text=True, env=environment)
    return run.returncode, {line.strip() for line in run.stdout.splitlines() if line.strip().startswith("FAIL")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--stage", default="placed")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    text = args.def_file.read_text()

    # The undamaged design sets the baseline of what fails already
    _, baseline = failures(args.def_file, args.stage, os.environ)
    print(f"selftest: baseline {args.def_file} has {len(baseline)} failing items")

    missed = 0
    for name, damage, lef_pin, keyword in CASES:
        environment = dict(os.environ)
        path = args.def_file
        if damage is not None:
            damaged = damage(text)
            changed = damaged != text
            path = args.out / f"{name}.def"
            path.write_text(damaged)
        else:
            # Damage a copy of the partition's LEF instead of the layout
            lefs = environment["MACRO_LEFS"].split()
            partition = next(lef for lef in lefs if environment["PARTITION_MASTER"] in pathlib.Path(lef).read_text())
            original = pathlib.Path(partition).read_text()
            damaged = lift_lef_pin(original, lef_pin)
            changed = damaged != original
            copy = args.out / f"{name}.lef"
            copy.write_text(damaged)
            environment["MACRO_LEFS"] = " ".join(str(copy) if lef == partition else lef for lef in lefs)
        if not changed:
            print(f"FAIL {name}: the damage found nothing to change")
            missed += 1
            continue
        code, found = failures(path, args.stage, environment)
        new = [line for line in found - baseline if keyword in line]
        if code != 0 and new:
            print(f"PASS {name}: caught, {new[0]}")
        else:
            print(f"FAIL {name}: not caught (exit {code})")
            missed += 1
    print(f"{len(CASES) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
