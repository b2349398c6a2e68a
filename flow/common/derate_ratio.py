#!/usr/bin/env python3
"""Delay ratio of a kit cell between corners, for the SRAM's derates."""

import argparse
import gzip
import os
import re
import statistics
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_body(text, cell):
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"derate_ratio: {cell} not found")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    sys.exit(f"derate_ratio: {cell} is cut short")


def delays(body, row, column):
    """Every cell_rise and cell_fall entry at one table point."""
    found = []
    for match in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
        values = re.search(r'values\s*\((.*?)\)\s*;', match.group(1), re.S)
        rows = re.findall(r'"([^"]*)"', values.group(1))
        found.append(float(rows[row].split(",")[column]))
    if not found:
        sys.exit("derate_ratio: no delay table")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    parser.add_argument("--family", default="INVBUF")
    parser.add_argument("--vt", default="SRAM", choices=["L", "R", "SL", "SRAM"])
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_SRAM")
    parser.add_argument("--row", type=int, default=3, help="input slew index")
    parser.add_argument("--column", type=int, default=3, help="load index")
    args = parser.parse_args()

    vt_name = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}[args.vt]
    stamp = "220122" if args.family == "INVBUF" else "211120"
    mean = {}
    for corner in ("TT", "SS", "FF"):
        path = os.path.join(args.lib_dir, f"asap7sc7p5t_{args.family}_{vt_name}_{corner}_nldm_{stamp}.lib.gz")
        body = cell_body(read_text(path), args.cell)
        mean[corner] = statistics.mean(delays(body, args.row, args.column))
        print(f"{corner}: {args.cell} mean delay {mean[corner]:.2f} ps  ({os.path.basename(path)})")
    print(f"late SS/TT = {mean['SS'] / mean['TT']:.3f}")
    print(f"early FF/TT = {mean['FF'] / mean['TT']:.3f}")


if __name__ == "__main__":
    main()
