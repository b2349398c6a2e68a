#!/usr/bin/env python3
"""Ports of one level's hand-off views: the LEF, the netlist and the Liberty
of each corner name the same ports, with the same directions and bus ranges."""

import argparse
import os
import re
import sys

from verdict import Unreadable, need, run

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "common"))
from layout_files import port_bits, read_ports  # noqa: E402


def read_text(path):
    with open(need(path)) as handle:
        return handle.read()


def lef_ports(path, top):
    """{bit: direction} of the macro's signal pins, and its supply pins."""
    text = read_text(path)
    found = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not found:
        raise Unreadable(f"{path}: no MACRO {top}")
    ports = {}
    supplies = set()
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", found.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        if not direction:
            raise Unreadable(f"{path}: pin {name} has no DIRECTION")
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
        else:
            ports[name] = direction.group(1).lower()
    if not ports:
        raise Unreadable(f"{path}: macro {top} has no signal pins")
    return ports, supplies


def netlist_ports(path, top):
    """{bit: direction} and {bus: (msb, lsb)} of the module's declarations."""
    declared = read_ports(need(path), top)
    ports = {bit: direction for bit, direction in port_bits(declared)}
    buses = {name: (msb, lsb) for name, _, msb, lsb in declared if msb is not None}
    if not ports:
        raise Unreadable(f"{path}: module {top} declares no ports")
    return ports, buses


LIBERTY_TOKENS = re.compile(r"""
    (?P<open>\w+)\s*\(\s*"?(?P<name>[^")]*?)"?\s*\)\s*\{
  | (?P<close>\})
  | (?P<attribute>\w+)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*;
  | (?P<complex>\w+)\s*\((?:[^()"]|"[^"]*")*\)\s*;
""", re.X)


def liberty_groups(path):
    """The file as nested groups: {kind, name, attributes, children}."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "", "name": "", "attributes": {}, "children": []}
    stack = [root]
    for token in LIBERTY_TOKENS.finditer(text):
        if token.group("open"):
            group = {"kind": token.group("open"), "name": token.group("name"), "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif token.group("close"):
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}: a brace closes no group")
        elif token.group("attribute"):
            stack[-1]["attributes"][token.group("attribute")] = token.group("value").strip('"')
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups are left open")
    return root


def liberty_ports(path, top):
    """{bit: direction}, {bus: (from, to)} and the supply pins of the cell."""
    root = liberty_groups(path)
    libraries = [group for group in root["children"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {group["name"]: group["attributes"] for group in library["children"] if group["kind"] == "type"}
    cells = [group for group in library["children"] if group["kind"] == "cell" and group["name"] == top]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell {top}")
    ports = {}
    buses = {}
    supplies = set()
    for group in cells[0]["children"]:
        if group["kind"] == "pg_pin":
            supplies.add(group["name"])
        elif group["kind"] == "pin":
            ports[group["name"]] = group["attributes"].get("direction", "")
        elif group["kind"] == "bus":
            kind = group["attributes"].get("bus_type")
            if kind not in types:
                raise Unreadable(f"{path}: bus {group['name']} has no type")
            buses[group["name"]] = (int(types[kind]["bit_from"]), int(types[kind]["bit_to"]))
            for pin in group["children"]:
                if pin["kind"] == "pin":
                    ports[pin["name"]] = pin["attributes"].get("direction", group["attributes"].get("direction", ""))
    if not ports:
        raise Unreadable(f"{path}: cell {top} has no pins")
    return ports, buses, supplies


def bus_ranges(ports):
    """{bus: (high, low)} from the bit names alone."""
    bits = {}
    for name in ports:
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if found:
            bits.setdefault(found.group(1), []).append(int(found.group(2)))
    return {bus: (max(indices), min(indices)) for bus, indices in bits.items()}


def compare(verdict, label, reference, other):
    """One view's bits against the netlist's, by name and direction."""
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    verdict.check(f"{label} names the netlist's ports", not missing and not extra,
                  f"{len(missing)} missing (first {missing[:3]}), {len(extra)} extra (first {extra[:3]})"
                  if missing or extra else f"{len(reference)} bits")
    verdict.check(f"{label} gives the netlist's directions", not turned,
                  ", ".join(f"{name} {other[name]}, netlist {reference[name]}" for name in turned[:3])
                  if turned else "")


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append", help="CORNER=PATH, once per corner")
    args = parser.parse_args()

    reference, buses = netlist_ports(args.netlist, args.top)
    print(f"{args.top}: {len(reference)} port bits, {len(buses)} buses in {args.netlist}")

    lef, lef_supplies = lef_ports(args.lef, args.top)
    compare(verdict, "LEF", reference, lef)
    ranges = {bus: (max(bounds), min(bounds)) for bus, bounds in buses.items()}
    cut = sorted(bus for bus in ranges if bus_ranges(lef).get(bus) != ranges[bus])
    verdict.check("LEF has the netlist's bus ranges", not cut,
                  ", ".join(f"{bus} {bus_ranges(lef).get(bus)}, netlist {ranges[bus]}" for bus in cut[:3]))

    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        if not path:
            raise Unreadable(f"--liberty {entry}: give CORNER=PATH")
        liberty, liberty_buses, liberty_supplies = liberty_ports(path, args.top)
        compare(verdict, f"Liberty {corner}", reference, liberty)
        unlike = sorted(set(buses) ^ set(liberty_buses)) + sorted(
            bus for bus in set(buses) & set(liberty_buses) if buses[bus] != liberty_buses[bus])
        verdict.check(f"Liberty {corner} has the netlist's buses, in their order", not unlike,
                      ", ".join(f"{bus} {liberty_buses.get(bus)}, netlist {buses.get(bus)}" for bus in unlike[:3]))
        verdict.check(f"Liberty {corner} has the LEF's supply pins", liberty_supplies == lef_supplies,
                      f"Liberty {sorted(liberty_supplies)}, LEF {sorted(lef_supplies)}")


if __name__ == "__main__":
    run(" ".join(["views"] + sys.argv[1:2]), main)
