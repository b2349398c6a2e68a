#!/usr/bin/env python3
"""Routed wire by layer and repeaters of each adjacent-instance crossing, from
the top's final DEF: every data bit from its port to its partition pin. A report
for the run record, with no limit of its own."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
from layout_files import Def, unescape  # noqa: E402

# port pattern, partition, partition pin prefix, inward
CROSSINGS = [
    ("adjw_dec_in", "u_carrier0", "nlo_", True),
    ("adje_dec_in", "u_carrier3", "nhi_", True),
    ("adjw_dec_out", "u_carrier0", "dec_", False),
    ("adje_dec_out", "u_carrier3", "dec_", False),
]
REPEATER_PINS = ("A", "Y")


def wire_lengths(wiring, units):
    """Routed length by layer of one net's wiring, in um."""
    lengths = collections.Counter()
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+([^\n]*)", wiring):
        layer, rest = match.groups()
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("final_def")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    layout = Def(args.final_def)
    nets, wiring, net_of = {}, {}, {}
    for name, connections, routes in layout.net_entries():
        name = unescape(name)
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        nets[name], wiring[name] = pins, routes
        for pin in pins:
            net_of[pin] = name

    lines = []
    for port_name, partition, prefix, inward in CROSSINGS:
        # the data bits; each valid also feeds the exchange's gating logic
        ports = sorted(p for p in layout.pins if p.startswith(port_name + "["))
        if not ports:
            sys.exit(f"crossing_routes: no port {port_name}* in {args.final_def}")
        totals, repeaters, shares = collections.Counter(), [], []
        for port in ports:
            net, count, lengths = net_of.get(("PIN", port)), 0, collections.Counter()
            while True:
                if net is None:
                    sys.exit(f"crossing_routes: {port} ends before {partition}")
                lengths += wire_lengths(wiring[net], layout.units)
                if any(inst == partition and pin.startswith(prefix) for inst, pin in nets[net]):
                    break
                # the next repeater, forward from an input port or back from an output
                along = [inst for inst, pin in nets[net]
                         if inst not in ("PIN", partition) and pin == (REPEATER_PINS[0] if inward else REPEATER_PINS[1])]
                if len(along) != 1 or count > 20:
                    sys.exit(f"crossing_routes: {port} branches or runs on at {net}")
                count += 1
                net = net_of.get((along[0], REPEATER_PINS[1] if inward else REPEATER_PINS[0]))
            total = sum(lengths.values())
            totals += lengths
            repeaters.append(count)
            shares.append(lengths["M6"] / total if total else 0.0)
        length = sum(totals.values()) / len(ports)
        lines.append(f"{port_name}: {len(ports)} bits, {length:.1f} um a bit, M6 {100 * min(shares):.0f} to "
                     f"{100 * max(shares):.0f}% of each, {min(repeaters)} to {max(repeaters)} cells a bit; um a bit by layer "
                     + " ".join(f"{layer} {value / len(ports):.1f}" for layer, value in sorted(totals.items())))
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
