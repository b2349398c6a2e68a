#!/usr/bin/env python3
"""Partition utilization and the top's spine, channel and band widths."""

import argparse
import os
import sys

from verdict import Unreadable, need, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import kit_lefs, read_lef_cells  # noqa: E402
from layout_files import Def  # noqa: E402

UTILIZATION = 0.54
# The outline is sized in whole row pairs and site columns from the
# synthesized cells at 54%, before scan, taps and repair add their share, so
# we accept the same 3 points either way that the floorplan check in CI allows.
TOLERANCE = 0.03
WIDTH_LIMIT = 12.0
SITE = "asap7sc7p5t"
PARTITION = "mceq_carrier"


def site_height(paths):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        at = text.find(f"SITE {SITE}")
        if at >= 0:
            return float(text[at:text.index("END", at)].split("SIZE")[1].split()[2])
    raise Unreadable(f"site {SITE} is in none of the kit's LEFs")


def read_def(path):
    layout = Def(need(path))
    if not layout.components or not layout.rows:
        raise Unreadable(f"{path}: no components or no rows")
    unplaced = [name for name, component in layout.components.items() if component["x"] is None]
    if unplaced:
        raise Unreadable(f"{path}: {len(unplaced)} instances unplaced, first {unplaced[0]}")
    return layout


def partition(verdict, path, cells, row_height):
    layout = read_def(path)
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for name, component in layout.components.items():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in cells:
            raise Unreadable(f"{path}: {name} is a {master}, which no LEF defines")
        width, height = cells[master]["size"]
        if master.startswith("TAPCELL"):
            kind = "taps"
        elif cells[master]["class"].startswith("BLOCK"):
            kind = "macros"
        else:
            kind = "cells"
        areas[kind] += width * height

    # core: the rows, with the macros that cut them
    x0 = min(row["x"] for row in layout.rows)
    y0 = min(row["y"] for row in layout.rows)
    x1 = max(row["x"] + row["width"] for row in layout.rows)
    y1 = max(row["y"] for row in layout.rows) + row_height
    for component in layout.components.values():
        if cells[component["master"]]["class"].startswith("BLOCK"):
            width, height = cells[component["master"]]["size"]
            x0, y0 = min(x0, component["x"]), min(y0, component["y"])
            x1, y1 = max(x1, component["x"] + width), max(y1, component["y"] + height)
    core = (x1 - x0) * (y1 - y0)
    used = sum(areas.values())
    utilization = used / core
    print(f"partition {path}: core {x1 - x0:.3f} x {y1 - y0:.3f} um = {core:.1f} um2, "
          + ", ".join(f"{kind} {area:.1f} um2" for kind, area in areas.items()))
    verdict.figure("partition_utilization_pct", 100 * utilization, 1)
    verdict.check("partition utilization", abs(utilization - UTILIZATION) <= TOLERANCE,
                  f"{100 * utilization:.1f}%, target {100 * UTILIZATION:.0f}% +- {100 * TOLERANCE:.0f} points")
    return layout.die


def top(verdict, path, abstract, die):
    layout = read_def(path)
    lef = read_lef_cells([need(abstract)])
    if PARTITION not in lef:
        raise Unreadable(f"{abstract}: no macro {PARTITION}")
    width, height = lef[PARTITION]["size"]
    verdict.check("abstract matches the partition's layout",
                  abs(width - (die[2] - die[0])) < 1e-3 and abs(height - (die[3] - die[1])) < 1e-3,
                  f"abstract {width:.3f} x {height:.3f} um, layout {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    boxes = {name: (c["x"], c["y"], c["x"] + width, c["y"] + height)
             for name, c in layout.components.items() if c["master"] == PARTITION}
    if len(boxes) != 4:
        raise Unreadable(f"{path}: {len(boxes)} instances of {PARTITION}, expected 4")
    dx0, dy0, dx1, dy1 = layout.die
    centre_x = (dx0 + dx1) / 2
    centre_y = (dy0 + dy1) / 2
    west = [box for box in boxes.values() if box[0] < centre_x]
    east = [box for box in boxes.values() if box[0] >= centre_x]
    south = [box for box in boxes.values() if box[1] < centre_y]
    north = [box for box in boxes.values() if box[1] >= centre_y]
    if not (len(west) == len(east) == len(south) == len(north) == 2):
        raise Unreadable(f"{path}: the partitions do not stand in two rows and two columns")

    widths = {
        "spine": min(box[0] for box in east) - max(box[2] for box in west),
        "channel": min(box[1] for box in north) - max(box[3] for box in south),
        "north_band": dy1 - max(box[3] for box in north),
        "south_band": min(box[1] for box in south) - dy0,
    }
    for name, value in widths.items():
        verdict.figure(f"{name}_um", value)
        verdict.check(f"{name.replace('_', ' ')} width", 0.0 < value <= WIDTH_LIMIT + 1e-6,
                      f"{value:.3f} um, limit {WIDTH_LIMIT:.0f} um")
    margins = [min(box[0] for box in west) - dx0, dx1 - max(box[2] for box in east)]
    verdict.check("partitions flush with the west and east edges", max(abs(m) for m in margins) < 1e-3,
                  f"west {margins[0]:.3f} um, east {margins[1]:.3f} um")
    print(f"die {dx1 - dx0:.3f} x {dy1 - dy0:.3f} um")


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", default="build/mceq_carrier/final.def")
    parser.add_argument("--top", default="build/mceq_top/final.def")
    parser.add_argument("--abstract", default="build/mceq_carrier/views/mceq_carrier.lef")
    args = parser.parse_args()

    lefs = kit_lefs()
    cells = read_lef_cells(lefs)
    die = partition(verdict, args.partition, cells, site_height(lefs))
    top(verdict, args.top, args.abstract, die)


if __name__ == "__main__":
    run("utilization", main)
