#!/usr/bin/env python3
"""SLVT share and hold-buffer area of both levels and of the whole block."""

import argparse
import collections
import fnmatch
import os
import re
import sys

from verdict import Unreadable, need, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import kit_lefs, read_lef_cells  # noqa: E402
from layout_files import Def  # noqa: E402

SLVT_LIMIT = 0.32
HOLD_LIMIT = 0.08
PARTITION = "mceq_carrier"
COPIES = 4
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
# Hold repair names every buffer that it inserts hold<N>.
HOLD_PATTERN = "hold*"


def tally(path, cells, hold_pattern):
    """Cell count by threshold, standard-cell area and hold-buffer area of one level."""
    layout = Def(need(path))
    if not layout.components:
        raise Unreadable(f"{path}: no components")
    counts = collections.Counter()
    area = 0.0
    hold_area = 0.0
    hold_masters = collections.Counter()
    for name, component in layout.components.items():
        master = component["master"]
        if master == PARTITION or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master not in cells:
            raise Unreadable(f"{path}: {name} is a {master}, which no LEF defines")
        if cells[master]["class"].startswith("BLOCK"):
            continue
        flavour = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not flavour or flavour.group(1) not in FLAVOURS:
            raise Unreadable(f"{path}: {name} is a {master}, of no threshold this script knows")
        counts[FLAVOURS[flavour.group(1)]] += 1
        width, height = cells[master]["size"]
        area += width * height
        if fnmatch.fnmatchcase(name.split("/")[-1], hold_pattern):
            hold_area += width * height
            hold_masters[master] += 1
    return counts, area, hold_area, hold_masters


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default="build/mceq_carrier/final.def")
    parser.add_argument("--top", default="build/mceq_top/final.def")
    parser.add_argument("--hold-pattern", default=HOLD_PATTERN)
    args = parser.parse_args()

    cells = read_lef_cells(kit_lefs())
    levels = {
        "partition": tally(args.partition, cells, args.hold_pattern),
        "top": tally(args.top, cells, args.hold_pattern),
    }
    counts, area, hold_area, hold_masters = levels["partition"]
    top_counts, top_area, top_hold, top_masters = levels["top"]
    combined = collections.Counter({key: COPIES * value for key, value in counts.items()})
    combined.update(top_counts)
    block_masters = collections.Counter({key: COPIES * value for key, value in hold_masters.items()})
    block_masters.update(top_masters)
    levels["block"] = (combined, COPIES * area + top_area, COPIES * hold_area + top_hold, block_masters)

    print(f"{'level':10s} {'cells':>8s} {'LVT':>7s} {'RVT':>7s} {'SLVT':>7s} {'SLVT %':>7s} "
          f"{'area um2':>10s} {'hold um2':>9s} {'hold %':>7s}")
    for level, (counts, area, hold_area, _) in levels.items():
        total = sum(counts.values())
        if not total:
            raise Unreadable(f"{level}: no standard cells")
        print(f"{level:10s} {total:8d} {counts['LVT']:7d} {counts['RVT']:7d} {counts['SLVT']:7d} "
              f"{100 * counts['SLVT'] / total:7.1f} {area:10.1f} {hold_area:9.1f} {100 * hold_area / area:7.2f}")
    print(f"the block counts the partition {COPIES} times")
    for level in ("partition", "top"):
        for master, count in sorted(levels[level][3].items()):
            print(f"hold buffers, {level}: {count} {master}")

    for level, (counts, area, hold_area, masters) in levels.items():
        share = counts["SLVT"] / sum(counts.values())
        verdict.figure(f"slvt_{level}_pct", 100 * share, 1)
        verdict.check(f"SLVT share, {level}", share <= SLVT_LIMIT,
                      f"{100 * share:.1f}% of cells, limit {100 * SLVT_LIMIT:.0f}%")
    for level, (counts, area, hold_area, masters) in levels.items():
        share = hold_area / area
        verdict.figure(f"hold_buffer_{level}_pct", 100 * share, 2)
        verdict.check(f"hold-buffer area, {level}", share < HOLD_LIMIT,
                      f"{100 * share:.2f}% of cell area in {sum(masters.values())} buffers named "
                      f"{args.hold_pattern}, limit {100 * HOLD_LIMIT:.0f}%")


if __name__ == "__main__":
    run("cell_mix", main)
