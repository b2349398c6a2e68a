#!/usr/bin/env python3
"""Holds a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import collections
import fnmatch
import importlib.util
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow", "common"))
from layout_files import Def, read_settings  # noqa: E402

DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}
LIMITS = {"carrier": "signoff/mceq_carrier.limits.toml"}


class Report:
    def __init__(self):
        self.faults = 0

    def check(self, name, good, figure):
        print(f"{'pass' if good else 'FAIL'}  {name}: {figure}")
        if not good:
            self.faults += 1


def kit_lefs():
    script = "source flow/common/kit.tcl; puts [join $kit_lefs \\n]"
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=ROOT, check=True)
    return result.stdout.split()


def read_lef_cells(paths):
    """{master: {'size': (w, h), 'class': text, 'pins': {pin: (direction, xmin)}}}"""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                xs = [float(x) for x in re.findall(r"RECT\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL", min(xs) if xs else 0.0)
            cells[name] = {"size": (float(size.group(1)), float(size.group(2))),
                           "class": kind.group(1).strip() if kind else "", "pins": pins}
    return cells


def layer_number(layer):
    return int(layer.lstrip("M"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("placed")
    parser.add_argument("chains")
    parser.add_argument("--floorplan", help="the floorplan DEF that placement started from; "
                        "default 2_4_scan.def beside the placed one")
    args = parser.parse_args()

    settings = read_settings(os.path.join(ROOT, "flow", args.level, "settings.tcl"))
    if os.environ.get("GRADE"):
        settings.update(read_settings(os.path.join(ROOT, "flow", args.level, f"settings_{os.environ['GRADE']}.tcl")))
    with open(os.path.join(ROOT, LIMITS[args.level]), "rb") as handle:
        limits = tomllib.load(handle)
    spec = importlib.util.spec_from_file_location("pins", os.path.join(ROOT, "flow", args.level, "pins.py"))
    pins_module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(pins_module)

    layout = Def(args.placed)
    cells = read_lef_cells(kit_lefs())
    report = Report()
    lx, ly, ux, uy = layout.die

    def box(name):
        component = layout.components[name]
        width, height = cells[component["master"]]["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    unplaced = [name for name, c in layout.components.items() if c["x"] is None]
    report.check("every instance placed", not unplaced, f"{len(unplaced)} unplaced")

    # utilization as the specification defines it, on the floorplan that
    # placement starts from
    from utilization import defined_utilization, site_size
    floorplan = args.floorplan or os.path.join(os.path.dirname(args.placed), "2_4_scan.def")
    row_height, site_width = site_size(kit_lefs())
    utilization, band, _, (width, height) = defined_utilization(floorplan, cells, row_height, site_width)
    target = float(settings["core_utilization"])
    report.check("utilization", abs(utilization - target) <= band + 1e-9,
                 f"{100 * utilization:.2f}% of a {width:.3f} x {height:.3f} um outline, "
                 f"target {100 * target:.0f}% +- {100 * band:.2f} points of outline rounding")

    # spares: one cluster a site, each of the same cells, all fixed
    with open(os.path.join(ROOT, settings["spare_sites"])) as handle:
        sites = [line.split("\t")[0] for line in handle if line[:1].isdigit()]
    clusters = collections.defaultdict(set)
    for name, component in layout.components.items():
        match = re.match(r"spare_(\d+)_(\w+)$", name)
        if match:
            clusters[match.group(1)].add((match.group(2), component["master"]))
    kinds = clusters[sites[0]] if sites else set()
    report.check("a spare cluster at every site", sorted(clusters) == sorted(sites) and kinds
                 and all(cluster == kinds for cluster in clusters.values()),
                 f"{len(clusters)} clusters of {len(kinds)} cells, {len(sites)} sites")
    loose = [name for name, c in layout.components.items() if name.startswith("spare_") and c["status"] != "FIXED"]
    report.check("spare cells fixed", not loose, f"{len(loose)} not fixed" + (f", first {loose[0]}" if loose else ""))

    # macros: on the outer edge, stacked, pins facing inward
    macros = sorted((name for name, c in layout.components.items() if cells[c["master"]]["class"].startswith("BLOCK")),
                    key=lambda name: layout.components[name]["y"])
    report.check("macros present", len(macros) > 0, f"{len(macros)} macros")
    orient = DEF_ORIENT[settings["macro_orientation"]]
    for name in macros:
        component = layout.components[name]
        report.check(f"{name} orientation", component["orient"] == orient, f"{component['orient']}, wanted {orient}")
        x0, y0, x1, y1 = box(name)
        report.check(f"{name} on the {settings['macro_edge']} edge", abs(x0 - lx) < 1e-3, f"x {x0:.3f}")
        # signal pins of the LEF lie at its left side; a flip about Y moves them east
        lef_pins = [pin for pin in cells[component["master"]]["pins"].values() if pin[1] == "SIGNAL"]
        left = all(pin[2] < 0.1 for pin in lef_pins)
        facing = ("east" if component["orient"] in ("FN", "S") else "west") if left else "unknown"
        report.check(f"{name} pins face the datapath", facing == "east", f"pins on its {facing} side")
    for lower, upper in zip(macros, macros[1:]):
        gap = box(upper)[1] - box(lower)[3]
        wanted = float(settings["stack_gap"])
        report.check(f"{lower} and {upper} stacked", abs(gap - wanted) < 1e-3 and abs(box(upper)[0] - box(lower)[0]) < 1e-3,
                     f"gap {gap:.3f} um, wanted {wanted:.3f}")

    # keep-outs: the halo ring around every macro is a hard placement
    # blockage, and no cell lies in it. Before legalization the placer may
    # still leave a cell over the ring, so there only the macro itself must
    # be free of cell centres.
    halo = float(settings["macro_halo"])
    rows_at = {row["y"] for row in layout.rows}
    legal = all(c["y"] in rows_at for name, c in layout.components.items()
                if c["x"] is not None and name not in macros)
    hard = [tuple(int(v) / layout.units for v in box_) for box_ in
            re.findall(r"PLACEMENT\s+RECT\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", layout.blockages)]
    inside = []
    for name in macros:
        mx0, my0, mx1, my1 = box(name)
        covered = any(bx0 <= max(mx0 - halo, lx) + 1e-3 and by0 <= max(my0 - halo, ly) + 1e-3 and
                      bx1 >= min(mx1 + halo, ux) - 1e-3 and by1 >= min(my1 + halo, uy) - 1e-3
                      for bx0, by0, bx1, by1 in hard)
        report.check(f"{name} halo is a hard blockage", covered, f"{len(hard)} hard blockages")
        if legal:
            mx0, my0, mx1, my1 = mx0 - halo, my0 - halo, mx1 + halo, my1 + halo
        for other, component in layout.components.items():
            if other in macros:
                continue
            x0, y0, x1, y1 = box(other)
            if legal:
                hit = x0 < mx1 - 1e-3 and mx0 < x1 - 1e-3 and y0 < my1 - 1e-3 and my0 < y1 - 1e-3
            else:
                hit = mx0 < (x0 + x1) / 2 < mx1 and my0 < (y0 + y1) / 2 < my1
            if hit:
                inside.append(other)
    where = f"macro halo of {halo} um" if legal else "macro outline (placement not legal yet)"
    report.check(f"{where} free of cells", not inside,
                 f"{len(inside)} cells inside" + (f", first {inside[0]}" if inside else ""))
    partial = re.findall(r"PLACEMENT\s+\+\s+PARTIAL\s+([\d.]+)\s+RECT\s*\(\s*(\d+)", layout.blockages)
    stack_east = max(box(name)[2] for name in macros) if macros else 0.0
    in_front = [b for b in partial if abs(int(b[1]) / layout.units - stack_east) < 3 * halo]
    report.check("partial blockage in front of the stack", bool(in_front),
                 f"{len(in_front)} found, density {in_front[0][0] if in_front else '-'}%")

    # pins: signal pins on the spine-facing edge at its inner end, in group order
    signal = {name: pin for name, pin in layout.pins.items() if not pin["special"]}
    edge_x = ux if settings["pin_edge"] == "east" else lx
    off_edge = [name for name, pin in signal.items() if abs(pin["x"] - edge_x) > 0.1]
    report.check(f"signal pins on the {settings['pin_edge']} edge", not off_edge,
                 f"{len(signal)} pins, {len(off_edge)} elsewhere")
    wrong_layer = [name for name, pin in signal.items() if pin["layer"] != settings["pin_layer"]]
    report.check(f"signal pins on {settings['pin_layer']}", not wrong_layer, f"{len(wrong_layer)} on other layers")
    spans = []
    for group, patterns in pins_module.GROUPS:
        ys = [pin["y"] for name, pin in signal.items()
              if any(fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), p) for p in patterns)]
        spans.append((group, min(ys) if ys else None, max(ys) if ys else None))
    missing = [group for group, low, high in spans if low is None]
    report.check("every pin group present", not missing, ", ".join(missing) or "all")
    order = all(a[2] < b[1] for a, b in zip(spans, spans[1:]) if a[1] is not None and b[1] is not None)
    report.check("pin groups in order from the inner corner", order,
                 ", ".join(f"{group} {low:.1f}-{high:.1f}" for group, low, high in spans if low is not None))
    top = max(pin["y"] for pin in signal.values()) if signal else uy
    report.check("pins at the inner end", top <= ly + (uy - ly) / 2, f"last pin at {top:.1f} of {uy - ly:.1f} um")

    # routing layers against the level's limits
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        report.check(f"{key} within {top_layer}", layer_number(highest) <= layer_number(top_layer), settings[key])
    report.check(f"grid top layer is {supply_layer}", settings["grid_top_layer"] == supply_layer, settings["grid_top_layer"])
    high_pins = [name for name, pin in signal.items() if pin["layer"] and layer_number(pin["layer"]) > layer_number(top_layer)]
    report.check(f"signal pins within {top_layer}", not high_pins, f"{len(high_pins)} above")
    supply_pins = {pin["layer"] for pin in layout.pins.values() if pin["special"] or pin["use"] in ("POWER", "GROUND")}
    report.check(f"supply pins on {supply_layer}", supply_pins == {supply_layer}, " ".join(sorted(l for l in supply_pins if l)))
    grid_layers = {layer for layer in layout.special_layers() if layer.startswith("M")}
    high_grid = [layer for layer in grid_layers if layer_number(layer) > layer_number(supply_layer)]
    report.check(f"grid within {supply_layer}", not high_grid, " ".join(sorted(grid_layers)))

    check_chains(args.chains, layout, cells, settings, report)

    print(f"{report.faults} faults")
    sys.exit(1 if report.faults else 0)


def check_chains(path, layout, cells, settings, report):
    """Chains from the stitch's order file, traced in the DEF's nets."""
    chains = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, clock, position, instance, inverted = line.split()
            chains[int(chain)].append((int(position), instance))
    domains = settings["scan_chains"]
    ports = [int(index) for index in re.findall(r"\b\d+\b", domains)]
    report.check("chain count", sorted(chains) == sorted(ports), f"{len(chains)} chains, ports {ports}")

    # drivers and loads of every net, stepping through buffers
    nets = layout.nets()
    net_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net

    def master(inst):
        return layout.components[inst]["master"] if inst in layout.components else None

    def kind(inst):
        name = master(inst) or ""
        if name.startswith(("BUFx", "HB")):
            return "buffer"
        if name.startswith("INVx"):
            return "inverter"
        return None

    def reached(net, inverted=0, seen=None):
        """Pins that the net reaches through buffers and inverters, with
        the number of inversions on the way, modulo 2."""
        seen = seen or set()
        if net in seen:
            return set()
        seen.add(net)
        found = set()
        for inst, pin in nets.get(net, []):
            if kind(inst) and pin == "A":
                found |= reached(net_of.get((inst, "Y")), inverted ^ (kind(inst) == "inverter"), seen)
            else:
                found.add((inst, pin, inverted))
        return found

    def source(net, seen=0):
        """The driver of a net, back through buffers, inverters and clock gates."""
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            kind = master(inst) or ""
            directions = cells[kind]["pins"] if kind in cells else {}
            if directions.get(pin, ("INPUT",))[0] != "OUTPUT":
                continue
            if seen < 64 and (kind.startswith(("BUFx", "INVx", "HB", "CKINV")) or kind.startswith("ICG")):
                upstream = "CLK" if kind.startswith("ICG") else "A"
                return source(net_of.get((inst, upstream)), seen + 1)
            return (inst, pin)
        return None

    flops = {name for name, c in layout.components.items()
             if c["master"].startswith("SDF") and not name.startswith("spare_")}
    listed = [inst for chain in chains.values() for _, inst in chain]
    spares = [inst for inst in listed if inst.startswith("spare_")]
    report.check("no spare flop on a chain", not spares, f"{len(spares)} found")
    report.check("every scan flop on one chain", sorted(listed) == sorted(flops),
                 f"{len(flops)} scan flops, {len(listed)} listed, {len(set(listed))} distinct")
    excluded = [inst for inst in listed if any(fnmatch.fnmatchcase(inst, p) for p in settings.get("scan_exclude", []))]
    report.check("no synchronizer on a chain", not excluded, f"{len(excluded)} found")
    # A chain that ends at the flop nearest its pin may take it from another
    # chain's band, which leaves that chain one shorter.
    lengths = [len(chain) for chain in chains.values()]
    if lengths:
        spread = 1 + (len(lengths) if settings.get("scan_end_at_pin") == "1" else 0)
        report.check("chains balanced", max(lengths) - min(lengths) <= spread,
                     f"lengths {min(lengths)} to {max(lengths)}, at most {spread} apart")

    for index in sorted(chains):
        order = [inst for _, inst in sorted(chains[index])]
        links = 0
        broken = []
        previous = net_of.get(("PIN", f"scan_in[{index}]"))
        for inst in order:
            if (inst, "SI", 0) in reached(previous):
                links += 1
            else:
                broken.append(inst)
            previous = net_of.get((inst, "QN"))
        out_ok = ("PIN", f"scan_out[{index}]", 0) in reached(previous)
        clocks = {source(net_of.get((inst, "CLK"))) for inst in order}
        report.check(f"chain {index} stitched from scan_in[{index}] to scan_out[{index}]",
                     not broken and out_ok,
                     f"{links} of {len(order)} links" + (f", first break at {broken[0]}" if broken else "")
                     + ("" if out_ok else ", scan_out not reached"))
        report.check(f"chain {index} in one clock domain", len(clocks) == 1 and None not in clocks,
                     ", ".join(sorted(f"{a}/{b}" if a != "PIN" else b for a, b in (c for c in clocks if c))) or "none traced")


if __name__ == "__main__":
    main()
