#!/usr/bin/env python3
"""Scan chain check"""

import argparse
import fnmatch
import os
import sys

import def_reader

BUFFERS = ("sg13g2_buf_*", "sg13g2_dlygate*")
INVERTERS = ("sg13g2_inv_*",)


def matches(master, patterns):
    return any(fnmatch.fnmatch(master, pattern) for pattern in patterns)


class Netlist:
    def __init__(self, design):
        self.design = design
        self.pins_of_net = design.nets
        self.net_of_pin = {}
        for net, pins in design.nets.items():
            for owner, pin in pins:
                self.net_of_pin[(owner, pin)] = net

    def master(self, owner):
        component = self.design.components.get(owner)
        return component.master if component else None

    def spread(self, net, through_inverters):
        """Sinks of a net, followed through buffers (and inverters if asked), with the inversion count."""
        found = []
        seen = {}
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen[current] = inversions
            for owner, pin in self.pins_of_net.get(current, []):
                master = self.master(owner)
                if owner == "PIN" or master is None:
                    found.append((owner, pin, inversions, current))
                elif matches(master, BUFFERS) and pin == "A":
                    pending.append((self.net_of_pin.get((owner, "X")), inversions))
                elif through_inverters and matches(master, INVERTERS) and pin == "A":
                    pending.append((self.net_of_pin.get((owner, "Y")), inversions + 1))
                else:
                    found.append((owner, pin, inversions, current))
        return found, seen


def check(design, settings):
    """Returns a list of (passed, message)."""
    results = []
    netlist = Netlist(design)
    scan_masters = {pair.split(":")[1] for pair in settings["SCAN_FLOPS"].split()}
    flops = {name for name, component in design.components.items() if component.master in scan_masters}
    chains = int(settings["SCAN_CHAINS"])
    scan_in, scan_out = settings["SCAN_IN"], settings["SCAN_OUT"]
    last_stages = settings.get("SYNCHRONIZER_FIRST_STAGES", "").split()
    results.append((len(flops) > 0, f"scan flops: {len(flops)}"))

    # Walk each chain from scan_in[j] to scan_out[j]
    lengths = []
    visited = set()
    first = int(settings.get("SCAN_FIRST_CHAIN") or 0)
    for chain in range(first, first + chains):
        start = design.pins.get(f"{scan_in}[{chain}]")
        if start is None:
            results.append((False, f"chain {chain}: no port {scan_in}[{chain}]"))
            continue
        net = start.net
        order = []
        inversions = 0
        ended = None
        while ended is None:
            sinks, _ = netlist.spread(net, through_inverters=True)
            steps = [sink for sink in sinks if (sink[1] == "SCD" and sink[0] in flops)
                     or (sink[0] == "PIN" and sink[1].startswith(f"{scan_out}["))]
            if len(steps) != 1:
                ended = f"net {net} leads to {len(steps)} scan steps"
                break
            owner, pin, added, _ = steps[0]
            inversions += added
            if owner == "PIN":
                ended = pin
                break
            if owner in visited:
                ended = f"flop {owner} is reached twice"
                break
            visited.add(owner)
            order.append(owner)
            net = netlist.net_of_pin.get((owner, "Q"))
            if net is None:
                ended = f"flop {owner} has no Q net"
        expected = f"{scan_out}[{chain}]"
        passed = ended == expected
        results.append((passed, f"chain {chain}: {len(order)} flops, {scan_in}[{chain}] to {ended}"
                        + (f", {inversions} inversions" if inversions else "")))
        lengths.append(len(order))
        if order and any(fnmatch.fnmatch(order[-1], pattern) for pattern in last_stages):
            results.append((False, f"chain {chain}: ends on synchronizer first stage {order[-1]}"))

    # Every flop in exactly one chain, chains balanced
    missing = flops - visited
    results.append((not missing, f"flops outside every chain: {len(missing)}"
                    + (f", such as {sorted(missing)[0]}" if missing else "")))
    results.append((len(lengths) == chains, f"chains found: {len(lengths)} of {chains}"))
    if lengths and max(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        limit = float(settings["SCAN_BALANCE_PCT"])
        results.append((spread <= limit, f"chain balance: {min(lengths)} to {max(lengths)} flops, "
                        f"{spread:.1f}% apart (limit {limit:g}%)"))

    # Every scan enable pin on the scan_en tree, through buffers and inverter pairs
    enable = design.pins.get(settings["SCAN_ENABLE"])
    if enable is None:
        results.append((False, f"no port {settings['SCAN_ENABLE']}"))
    else:
        _, tree = netlist.spread(enable.net, through_inverters=True)
        flops_enabled = sorted(name for name, component in design.components.items() if component.master in scan_masters)
        loose = [name for name in flops_enabled if tree.get(netlist.net_of_pin.get((name, "SCE")), 1) % 2]
        results.append((not loose, f"scan enables off {settings['SCAN_ENABLE']}: {len(loose)} of {len(flops_enabled)}"
                        + (f", such as {loose[0]}" if loose else "")))

        # Clock gates pass the clock in shift only with their test enable on scan_en
        gate = settings["CLOCK_GATE_CELL"]
        gates = sorted(name for name, component in design.components.items() if component.master == gate)
        loose = [name for name in gates if tree.get(netlist.net_of_pin.get((name, "SCE")), 1) % 2]
        results.append((not loose, f"clock gate test enables off {settings['SCAN_ENABLE']}: {len(loose)} of "
                        f"{len(gates)} {gate}" + (f", such as {loose[0]}" if loose else "")))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    print(f"check_scan: reading {args.def_file}")
    results = check(def_reader.read(args.def_file), os.environ)
    for passed, message in results:
        print(f"{'PASS' if passed else 'FAIL'} {message}")
    failed = sum(1 for passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
