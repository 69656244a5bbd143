#!/usr/bin/env python3
"""Buffers of the top on each partition bus"""

import argparse
import collections
import re
import sys

import def_reader

BUSES = ("partial_out", "partial_pass_in", "partial_pass_out", "broadcast_in", "broadcast_pass_in",
         "broadcast_pass_out")
PASSING = re.compile(r"^sg13g2_(buf_|inv_|dlygate)")
OUTPUTS = ("X", "Y")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition", default="beam_partition")
    args = parser.parse_args()

    print(f"bus buffers: reading {args.def_file}", flush=True)
    design = def_reader.read(args.def_file)
    pins_of = collections.defaultdict(list)
    for net, pins in design.nets.items():
        for owner, pin in pins:
            pins_of[owner].append((pin, net))

    def master(owner):
        component = design.components.get(owner)
        return component.master if component else None

    def output_net(owner):
        return next(net for pin, net in pins_of[owner] if pin in OUTPUTS)

    def input_net(owner):
        return next(net for pin, net in pins_of[owner] if pin == "A")

    def behind(net):
        """Buffers in series ahead of a partition input, back to the driving register or port."""
        cells = []
        while True:
            drivers = [(owner, pin) for owner, pin in design.nets[net]
                       if master(owner) and PASSING.match(master(owner)) and pin in OUTPUTS]
            if not drivers:
                return cells
            cells.append(drivers[0][0])
            net = input_net(drivers[0][0])

    def ahead(net):
        """The longest series of buffers after a partition output, and every buffer on the way."""
        longest, cells = 0, []
        for owner, pin in design.nets[net]:
            if master(owner) and PASSING.match(master(owner)) and pin == "A":
                depth, below = ahead(output_net(owner))
                longest = max(longest, depth + 1)
                cells += [owner] + below
        return longest, cells

    # Walk every bus bit of every partition
    partitions = sorted(name for name, component in design.components.items() if component.master == args.partition)
    if not partitions:
        sys.exit(f"bus buffers: FAIL no {args.partition} in {args.def_file}")
    print(f"{'bus':28} {'bits':>5} {'buffered':>9} {'in series':>10} {'buffers':>8} {'hold':>5}")
    for part in partitions:
        for bus in BUSES:
            bits = [(pin, net) for pin, net in pins_of[part] if re.sub(r"\[\d+\]$", "", pin) == bus]
            if not bits:
                sys.exit(f"bus buffers: FAIL {part} has no {bus} pins")
            buffered, series, cells = 0, 0, set()
            for pin, net in bits:
                if bus.endswith("_in"):
                    found = behind(net)
                    depth = len(found)
                else:
                    depth, found = ahead(net)
                buffered += depth > 0
                series = max(series, depth)
                cells.update(found)
            hold = sum(1 for cell in cells if re.match(r"hold\d+$", cell))
            print(f"{part + '/' + bus:28} {len(bits):5d} {buffered:9d} {series:10d} {len(cells):8d} {hold:5d}")


if __name__ == "__main__":
    main()
