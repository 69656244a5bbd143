#!/usr/bin/env python3
"""Hold buffers of the top by bus segment"""

import argparse
import collections
import pathlib
import re
import sys

import def_reader

# Hold repair names each cell it adds holdN; these cells pass a signal on unchanged
HOLD = re.compile(r"^hold\d+$")
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def lef_outputs(paths):
    """Output pins of every master in the LEF files."""
    outputs = collections.defaultdict(set)
    for path in paths:
        text = pathlib.Path(path).read_text()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    outputs[macro].add(pin)
    return outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", default="beam_partition")
    parser.add_argument("--report", type=pathlib.Path)
    args = parser.parse_args()
    print(f"hold segments: reading {args.def_file}")
    design = def_reader.read(args.def_file)
    outputs = lef_outputs(args.lef)
    sizes = def_reader.lef_sizes(args.lef)

    # Driver and loads of every net, and the nets at each cell's pins
    driver, loads, net_at = {}, collections.defaultdict(list), {}
    cell_pins = collections.defaultdict(list)
    for net, pins in design.nets.items():
        for owner, pin in pins:
            if owner != "PIN" and owner not in design.components:
                continue
            net_at[(owner, pin)] = net
            cell_pins[owner].append(pin)
            master = design.components[owner].master if owner in design.components else None
            is_driver = (owner == "PIN" and design.pins[pin].direction == "INPUT") or pin in outputs.get(master, ())
            if is_driver:
                driver[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))

    def passes(owner):
        component = design.components.get(owner)
        return component is not None and PASSING.match(component.master) is not None

    def group(owner, pin):
        """A partition's port, a port of the top, the unit that a register belongs to, or gates of no unit."""
        if owner == "PIN":
            return "port " + re.sub(r"\[\d+\]$", "", pin)
        if design.components[owner].master == args.partition:
            return owner + "/" + re.sub(r"\[\d+\]$", "", pin)
        unit = re.split(r"[.]", owner)[0]
        return unit if unit.startswith("u_") else "gates"

    def start(net):
        owner, pin = driver.get(net, ("PIN", "?"))
        while passes(owner):
            component = design.components[owner]
            inputs = [name for name in cell_pins[owner] if name not in outputs.get(component.master, ())]
            owner, pin = driver.get(net_at[(owner, inputs[0])], ("PIN", "?"))
        return group(owner, pin)

    def ends(net, seen):
        found = set()
        for owner, pin in loads[net]:
            if passes(owner) and owner not in seen:
                seen.add(owner)
                for out in outputs.get(design.components[owner].master, ()):
                    if (owner, out) in net_at:
                        found |= ends(net_at[(owner, out)], seen)
            elif not passes(owner):
                found.add(group(owner, pin))
        return found

    # Sort each hold buffer by the segment that it lies on
    segments = collections.Counter()
    areas = collections.Counter()
    total_area = 0.0
    for name, component in design.components.items():
        size = sizes.get(component.master)
        if size and size[2] != "BLOCK" and not component.master.startswith("sg13g2_fill"):
            total_area += size[0] * size[1]
        if not HOLD.match(name):
            continue
        master_outputs = outputs.get(component.master, ())
        inputs = [pin for pin in cell_pins[name] if pin not in master_outputs]
        if not inputs:
            continue
        source = start(net_at[(name, inputs[0])])
        output_net = net_at.get((name, next(iter(master_outputs), "")))
        sinks = ends(output_net, {name}) if output_net else set()
        segment = f"{source} -> {', '.join(sorted(sinks)) or 'nothing'}"
        segments[segment] += 1
        areas[segment] += size[0] * size[1] if size else 0.0
    if total_area == 0:
        sys.exit("hold segments: FAIL the DEF holds no standard cell")

    lines = [f"{'count':>6} {'um2':>8}  segment"]
    for segment, count in segments.most_common():
        lines.append(f"{count:6d} {areas[segment]:8.0f}  {segment}")
    share = 100.0 * sum(areas.values()) / total_area
    lines.append(f"{sum(segments.values()):6d} {sum(areas.values()):8.0f}  all hold buffers, {share:.2f}% of "
                 f"{total_area:.0f} um2 of standard cells")
    print("\n".join(lines))
    if args.report:
        args.report.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
