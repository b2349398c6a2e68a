#!/usr/bin/env python3
"""The top's side of the adjacent-instance crossings against the partition's budgets."""

import argparse
import json
import os
import sys

# The block's ports take 550 ps, so the top's side of a crossing is what
# the partition's budget leaves beyond them.
PORT_BUDGET_PS = 550.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the JSON reports of scripts/crossing_sides.tcl")
    parser.add_argument("--input-budget-ps", type=float, required=True, help="the partition's nlo_*/nhi_* input budget")
    parser.add_argument("--output-budget-ps", type=float, required=True, help="the partition's dec_* output budget")
    args = parser.parse_args()

    failed = 0
    for name, inward in (("west_in", True), ("east_in", True), ("west_out", False), ("east_out", False)):
        path = os.path.join(args.folder, name + ".json")
        try:
            with open(path) as handle:
                checks = json.load(handle)["checks"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"crossing_sides: {path}: {error}")
        if not checks:
            sys.exit(f"crossing_sides: {path} holds no path")
        allowed = (args.input_budget_ps if inward else args.output_budget_ps) - PORT_BUDGET_PS
        worst = None
        for check in checks:
            points = check["source_path"]
            # the partition pin is the one point on a macro's pin
            at_pin = [p for p in points if p.get("cell") == "mceq_carrier" and "/" in p["pin"]]
            if len(at_pin) != 1:
                sys.exit(f"crossing_sides: {path}: a path through {len(at_pin)} partition pins")
            pin = at_pin[0]
            port = points[0] if inward else points[-1]
            side = (pin["arrival"] - port["arrival"] if inward else port["arrival"] - pin["arrival"]) * 1e12
            if worst is None or side > worst[0]:
                worst = (side, port["pin"], pin["pin"])
        good = worst[0] <= allowed + 1e-9
        failed += not good
        print(f"{'pass' if good else 'FAIL'}  {name}: {worst[0]:.1f} ps of the top's {allowed:.0f} ps "
              f"({len(checks)} paths, worst {worst[1]} / {worst[2]})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
