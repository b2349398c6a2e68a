#!/usr/bin/env python3
"""Outline W's top floorplan against its slot: the die inside the slot, and
every partition signal pin centred on a track of the top's grid for its layer."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
from layout_files import Def, read_settings  # noqa: E402

# The DEF's orientations, as OpenROAD writes them, and whether each mirrors
# the partition's x and its y.
MIRRORS = {"N": (False, False), "FS": (False, True), "S": (True, True), "FN": (True, False)}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, good, figure):
        print(f"{'pass' if good else 'FAIL'}  {name}: {figure}")
        self.failed += not good


def lef_macro(path, name):
    """Size and signal pin rectangles of one macro of a LEF, in um."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not match:
        sys.exit(f"check_slot: no macro {name} in {path}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
        pin_name, pin_body = pin.groups()
        use = re.search(r"USE\s+(\w+)", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins.append((pin_name, layer, (x0 + x1) / 2, (y0 + y1) / 2))
    if not pins:
        sys.exit(f"check_slot: {name} in {path} has no signal pin")
    return float(size.group(1)), float(size.group(2)), pins


def layer_directions():
    """Each routing layer's preferred direction, from the kit's technology LEF."""
    script = "source flow/common/kit.tcl; puts [lindex $kit_lefs 0]"
    tech = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=ROOT, check=True).stdout.strip()
    with open(tech) as handle:
        text = handle.read()
    directions = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        found = re.search(r"DIRECTION\s+(HORIZONTAL|VERTICAL)", body)
        if found and re.search(r"TYPE\s+ROUTING", body):
            directions[name] = found.group(1)
    return directions


def tracks(layout):
    """The DEF's track grids as {(layer, axis): [(start, count, step)]}, in DEF units."""
    grids = {}
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", layout.text, re.M):
        axis, start, count, step, layer = match.groups()
        grids.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
    return grids


def on_track(value, grid):
    return any((value - start) % step == 0 and 0 <= (value - start) // step < count for start, count, step in grid)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("floorplan", help="the top's floorplan DEF")
    parser.add_argument("partition_lef", help="the partition's abstract")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "top", "settings_w.tcl"))
    args = parser.parse_args()

    settings = read_settings(os.path.join(ROOT, "flow", "top", "settings.tcl"))
    settings.update(read_settings(args.settings))
    for key in ("slot_height_max", "slot_width_max", "partition_master"):
        if key not in settings:
            sys.exit(f"check_slot: {args.settings} gives no {key}")
    layout = Def(args.floorplan)
    report = Report()

    lx, ly, ux, uy = layout.die
    width, height = ux - lx, uy - ly
    report.check("die height within the slot", height <= float(settings["slot_height_max"]) + 1e-9,
                 f"{height:.3f} um, at most {float(settings['slot_height_max']):.1f}")
    report.check("die width within the slot", width <= float(settings["slot_width_max"]) + 1e-9,
                 f"{width:.3f} um, at most {float(settings['slot_width_max']):.1f}")

    master = settings["partition_master"]
    size_x, size_y, pins = lef_macro(args.partition_lef, master)
    grids = tracks(layout)
    directions = layer_directions()
    copies = {name: c for name, c in layout.components.items() if c["master"] == master}
    report.check("partition copies placed", len(copies) == 4 and all(c["x"] is not None for c in copies.values()),
                 f"{len(copies)} copies of {master}")
    units = layout.units
    for name, copy in sorted(copies.items()):
        if copy["orient"] not in MIRRORS:
            report.check(f"{name} orientation", False, copy["orient"])
            continue
        mirror_x, mirror_y = MIRRORS[copy["orient"]]
        off = []
        for pin, layer, px, py in pins:
            x = copy["x"] + (size_x - px if mirror_x else px)
            y = copy["y"] + (size_y - py if mirror_y else py)
            if layer not in directions:
                sys.exit(f"check_slot: {layer} has no direction in the technology LEF")
            # a horizontal layer's wires run along x at a track's y
            axis, value = ("Y", y) if directions[layer] == "HORIZONTAL" else ("X", x)
            grid = grids.get((layer, axis))
            if not grid:
                sys.exit(f"check_slot: the floorplan has no {axis} tracks on {layer}")
            if not on_track(round(value * units), grid):
                off.append(f"{pin} at ({x:.3f}, {y:.3f}) on {layer}")
        report.check(f"{name} pins on the top's tracks", not off,
                     f"{len(pins) - len(off)} of {len(pins)} on track" + (f", first off: {off[0]}" if off else ""))

    print(f"check_slot: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
