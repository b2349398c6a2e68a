#!/usr/bin/env python3
"""Cell count and threshold mix of a netlist, held to the level's limits.
Taps, fill and decap cells are not counted."""

import argparse
import collections
import re
import sys
import tomllib

SLVT_SHARE = 0.32      # the specification's SLVT limit, of all cells
SYNTH_MARGIN = 1.5     # a synthesized netlist may reach 1.5 times the locked cell count

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("limits", help="the level's locked limits file")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        cells_limit = tomllib.load(handle)["cells"]
    counts = collections.Counter()
    macros = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            cell = match.group(1)
            if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            flavour = re.search(r"_ASAP7_75t_(\w+)$", cell)
            if flavour:
                counts[FLAVOURS[flavour.group(1)]] += 1
            else:
                macros[cell] += 1

    logic = sum(counts.values())
    slvt = counts["SLVT"] / logic if logic else 0.0
    print(f"logic cells {logic}")
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"  {name:5s} {counts[name]:7d}  {100.0 * counts[name] / max(logic, 1):5.1f}%")
    for name, count in sorted(macros.items()):
        print(f"macro {name} {count}")

    faults = []
    if logic > SYNTH_MARGIN * cells_limit:
        faults.append(f"{logic} cells, over {SYNTH_MARGIN} times the limit of {cells_limit}")
    if slvt > SLVT_SHARE:
        faults.append(f"SLVT {100 * slvt:.1f}% of cells, over {100 * SLVT_SHARE:.0f}%")
    if not logic:
        faults.append("no cells found")
    for fault in faults:
        print(f"FAIL {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
