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
from layout_files import Def, read_settings  # noqa: E402

UTILIZATION = float(read_settings(os.path.join(ROOT, "flow", "carrier", "settings.tcl"))["core_utilization"])
WIDTH_LIMIT = 12.0
SITE = "asap7sc7p5t"
PARTITION = "mceq_carrier"


def site_size(paths):
    """Height and width of the kit's site, in um."""
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        at = text.find(f"SITE {SITE}")
        if at >= 0:
            size = text[at:text.index("END", at)].split("SIZE")[1].split()
            return float(size[2]), float(size[0])
    raise Unreadable(f"site {SITE} is in none of the kit's LEFs")


def read_def(path, placed=True):
    layout = Def(need(path))
    if not layout.components or not layout.rows:
        raise Unreadable(f"{path}: no components or no rows")
    unplaced = [name for name, component in layout.components.items() if component["x"] is None]
    if placed and unplaced:
        raise Unreadable(f"{path}: {len(unplaced)} instances unplaced, first {unplaced[0]}")
    return layout


def cell_areas(layout, cells, path):
    """Area by kind (cells, taps, macros) and by instance, fill and decap left out."""
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    instances = {}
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
        instances[name] = width * height
    return areas, instances


def defined_utilization(path, cells, row_height, site_width):
    """The specification's utilization on a partition's floorplan DEF: standard
    cells after the scan swap, taps and SRAMs over the outline, and the band
    that rounding the outline to whole row pairs and sites allows."""
    layout = read_def(path, placed=False)
    areas, _ = cell_areas(layout, cells, path)
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    utilization = sum(areas.values()) / (width * height)
    band = UTILIZATION * (row_height * width + site_width * height / 2) / (width * height)
    return utilization, band, areas, (width, height)


def partition(verdict, paths, cells, row_height, site_width):
    utilization, band, areas, (width, height) = defined_utilization(paths["floorplan"], cells, row_height, site_width)
    print(f"partition {paths['floorplan']}: outline {width:.3f} x {height:.3f} um = {width * height:.1f} um2, "
          + ", ".join(f"{kind} {area:.1f} um2" for kind, area in areas.items()))
    verdict.figure("partition_utilization_pct", 100 * utilization, 2)
    verdict.check("partition utilization", abs(utilization - UTILIZATION) <= band + 1e-9,
                  f"{100 * utilization:.2f}% on the floorplan, target {100 * UTILIZATION:.0f}% "
                  f"+- {100 * band:.2f} points of outline rounding")

    # what placement, the clock tree and repair add on top
    stages = {}
    for stage in ("floorplan", "placed", "routed"):
        layout = read_def(paths[stage], placed=stage != "floorplan")
        stages[stage] = cell_areas(layout, cells, paths[stage])[1]
    outline = width * height
    placed = sum(stages["placed"].values())
    routed = sum(stages["routed"].values())
    added = {name: area for name, area in stages["routed"].items() if name not in stages["placed"]}
    clock = sum(area for name, area in added.items() if name.startswith(("clkbuf", "clkload")))
    hold = sum(area for name, area in added.items() if name.startswith("hold"))
    repair = routed - placed - clock - hold
    verdict.figure("partition_placed_utilization_pct", 100 * placed / outline, 2)
    verdict.figure("partition_routed_utilization_pct", 100 * routed / outline, 2)
    print(f"placed {100 * placed / outline:.2f}%: placement's buffering and sizing add "
          f"{placed - sum(stages['floorplan'].values()):.1f} um2")
    print(f"routed {100 * routed / outline:.2f}%: the clock tree adds {clock:.1f} um2, hold buffers {hold:.1f} um2, "
          f"timing repair after the tree {repair:.1f} um2")
    return read_def(paths["routed"]).die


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
    parser.add_argument("--floorplan", default="build/mceq_carrier/2_4_scan.def")
    parser.add_argument("--placed", default="build/mceq_carrier/3_3_dplace.def")
    parser.add_argument("--partition", default="build/mceq_carrier/final.def")
    parser.add_argument("--top", default="build/mceq_top/final.def")
    parser.add_argument("--abstract", default="build/mceq_carrier/views/mceq_carrier.lef")
    args = parser.parse_args()

    lefs = kit_lefs()
    cells = read_lef_cells(lefs)
    height, width = site_size(lefs)
    paths = {"floorplan": args.floorplan, "placed": args.placed, "routed": args.partition}
    die = partition(verdict, paths, cells, height, width)
    top(verdict, args.top, args.abstract, die)


if __name__ == "__main__":
    run("utilization", main)
