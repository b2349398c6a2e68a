#!/usr/bin/env python3
"""Netlist edits of a metal-only ECO from its change list, the check of the
routed netlist against them, and the ECO's figures from two DEFs."""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow", "common"))
from layout_files import Def  # noqa: E402


class ChangeError(Exception):
    pass


# netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.S | re.X)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ChangeError(f"netlist: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            found.append((kind, value, match.start(), match.end()))
        position = match.end()
    return found


class Netlist:
    """A flat gate-level module as the layout tool writes it: ports, wires
    and cell instances, each connection by bit."""

    def __init__(self, path, pins=None):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.pins = pins or {}
        self.ports = {}
        self.port_order = []
        self.buses = {}
        self.wires = set()
        self.instances = {}
        self.order = []
        self.spans = {}
        self.wire_end = None
        self._parse(tokens(self.text))

    def _parse(self, items):
        index = 0

        def take(expected=None):
            nonlocal index
            if index >= len(items):
                raise ChangeError(f"{self.path}: unexpected end of file")
            item = items[index]
            if expected is not None and item[1] != expected:
                raise ChangeError(f"{self.path}: expected {expected!r} at {item[1]!r} (offset {item[2]})")
            index += 1
            return item

        def peek():
            return items[index][1] if index < len(items) else None

        take("module")
        self.name = take()[1]
        if peek() == "(":
            take("(")
            while peek() != ")":
                kind, value, _, _ = take()
                if value != ",":
                    self.port_order.append(value)
            take(")")
        take(";")

        while peek() != "endmodule":
            start = items[index][2]
            keyword = take()[1]
            if keyword in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek() == "[":
                    take("[")
                    msb = int(take()[1])
                    take(":")
                    lsb = int(take()[1])
                    take("]")
                while True:
                    name = take()[1]
                    if msb is not None:
                        self.buses[name] = (msb, lsb)
                    if keyword == "wire":
                        self.wires.update(self.bits(name))
                    else:
                        for bit in self.bits(name):
                            self.ports[bit] = keyword
                    if peek() == ",":
                        take(",")
                        continue
                    break
                end = take(";")[3]
                if keyword == "wire":
                    self.wire_end = end
            elif keyword == "assign":
                raise ChangeError(f"{self.path}: assign statements are not handled")
            else:
                cell = keyword
                instance = take()[1]
                take("(")
                connections = {}
                while peek() != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    expression = []
                    depth = 0
                    while depth or peek() != ")":
                        item = take()
                        if item[1] == "(":
                            depth += 1
                        elif item[1] == ")":
                            depth -= 1
                        expression.append(item)
                    take(")")
                    for pin_bit, net in self._connect(cell, instance, pin, expression):
                        if net is not None:
                            connections[pin_bit] = net
                    if peek() == ",":
                        take(",")
                take(")")
                end = take(";")[3]
                self.instances[instance] = {"cell": cell, "pins": connections, "order": list(connections)}
                self.order.append(instance)
                self.spans[instance] = (start, end)
        take("endmodule")

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def _expression_bits(self, expression):
        """Net names of an expression, most significant first."""
        values = [item for item in expression if item[1] not in (",",)]
        if not values:
            return []
        if values[0][1] == "{":
            inner = expression[1:-1]
            parts = []
            current = []
            for item in inner:
                if item[1] == ",":
                    parts.append(current)
                    current = []
                else:
                    current.append(item)
            parts.append(current)
            bits = []
            for part in parts:
                bits.extend(self._expression_bits(part))
            return bits
        kind, value = values[0][0], values[0][1]
        if kind == "constant":
            return [value]
        if len(values) == 1:
            return self.bits(value)
        if len(values) == 4 and values[1][1] == "[" and values[3][1] == "]":
            return [f"{value}[{values[2][1]}]"]
        raise ChangeError(f"{self.path}: cannot read the connection {' '.join(v[1] for v in values)}")

    def _connect(self, cell, instance, pin, expression):
        nets = self._expression_bits(expression)
        pin_bits = bus_pins(self.pins.get(cell, {}), pin)
        if not nets:
            return [(bit, None) for bit in pin_bits]
        if len(nets) > 1 and pin_bits == [pin]:
            # a bus pin of a cell without a view: bits by position
            pin_bits = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
        if len(pin_bits) != len(nets):
            raise ChangeError(f"{self.path}: {instance}/{pin} has {len(pin_bits)} bits and {len(nets)} nets")
        return list(zip(pin_bits, nets))

    def connections(self):
        """{net: [(instance, pin)]}, top ports as ('PIN', name)."""
        nets = {}
        for port in self.ports:
            nets.setdefault(port, []).append(("PIN", port))
        for name, instance in self.instances.items():
            for pin, net in instance["pins"].items():
                nets.setdefault(net, []).append((name, pin))
        return nets


def bus_pins(cell_pins, pin):
    """Bit names of a cell pin, most significant first; a scalar pin is itself."""
    if pin in cell_pins:
        return [pin]
    indices = sorted((int(match.group(1)) for name in cell_pins
                      for match in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)] if match), reverse=True)
    if indices:
        return [f"{pin}[{index}]" for index in indices]
    return [pin]


def read_lef_pins(paths):
    """{macro: {pin: direction}} of the signal pins."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    macros[macro][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    macros[macro][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    del macros[macro][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def verilog_name(name, buses):
    base = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if base and base.group(1) in buses:
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def tcl_word(name):
    if re.search(r"[{}\\\s]", name):
        raise ChangeError(f"the name {name!r} cannot stand in braces")
    return "{" + name + "}"


# edits

class Editor:
    def __init__(self, netlist, pins):
        self.netlist = netlist
        self.pins = pins
        self.nets = netlist.connections()
        self.new_nets = []
        self.touched = []
        self.edited = set()
        self.tcl = []

    def split_pin(self, text):
        if "/" not in text:
            raise ChangeError(f"pin {text!r} is not written INSTANCE/PIN")
        instance, pin = text.rsplit("/", 1)
        return instance, pin

    def instance(self, name):
        if name not in self.netlist.instances:
            raise ChangeError(f"no instance {name} in {self.netlist.path}")
        return self.netlist.instances[name]

    def direction(self, instance, pin):
        cell = self.instance(instance)["cell"]
        if cell not in self.pins:
            raise ChangeError(f"{instance}: no LEF view of its cell {cell}")
        if pin not in self.pins[cell]:
            raise ChangeError(f"{instance} ({cell}) has no pin {pin}")
        return self.pins[cell][pin]

    def net_of(self, instance, pin):
        return self.instance(instance)["pins"].get(pin)

    def drives(self, instance, pin):
        if instance == "PIN":
            return self.netlist.ports[pin] in ("input", "inout")
        return self.direction(instance, pin) in ("OUTPUT", "INOUT")

    def drivers(self, net):
        return [f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"
                for instance, pin in self.nets.get(net, []) if self.drives(instance, pin)]

    def touch(self, net):
        if net not in self.touched:
            self.touched.append(net)

    def disconnect(self, instance, pin, net):
        self.direction(instance, pin)
        current = self.net_of(instance, pin)
        if current is None:
            raise ChangeError(f"{instance}/{pin} is open, so it cannot leave {net}")
        if current != net:
            raise ChangeError(f"{instance}/{pin} is on {current}, not on {net}")
        del self.instance(instance)["pins"][pin]
        self.nets[net].remove((instance, pin))
        self.edited.add(instance)
        self.touch(net)
        self.tcl.append(f"eco_disconnect {tcl_word(instance)} {pin} {tcl_word(net)}")

    def connect(self, instance, pin, net):
        direction = self.direction(instance, pin)
        current = self.net_of(instance, pin)
        if current is not None:
            raise ChangeError(f"{instance}/{pin} is on {current}; disconnect it first")
        if net not in self.nets:
            raise ChangeError(f"no net {net}: name it under new_nets of a use_spare, or check the name")
        if direction in ("OUTPUT", "INOUT"):
            drivers = self.drivers(net)
            if drivers:
                raise ChangeError(f"{instance}/{pin} is an output, and {net} is driven by {drivers[0]}")
        self.instance(instance)["pins"][pin] = net
        self.nets[net].append((instance, pin))
        self.edited.add(instance)
        self.touch(net)
        self.tcl.append(f"eco_connect {tcl_word(instance)} {pin} {tcl_word(net)}")

    def create(self, net):
        if net in self.nets or net in self.netlist.wires:
            raise ChangeError(f"the new net {net} exists already")
        self.nets[net] = []
        self.new_nets.append(net)
        self.touch(net)
        self.tcl.append(f"eco_create_net {tcl_word(net)}")

    def move_tie(self, change):
        net = need(change, "net")
        source, source_pin = self.split_pin(need(change, "from"))
        target, target_pin = self.split_pin(need(change, "to"))
        for name in (source, target):
            cell = self.instance(name)["cell"]
            if not cell.startswith(("TIEHI", "TIELO")):
                raise ChangeError(f"move_tie: {name} is a {cell}, not a tie cell")
        self.disconnect(source, source_pin, net)

        # The unused tie of a pair may drive a net of its own with no load,
        # which goes with the move.
        unused = self.net_of(target, target_pin)
        if unused is not None:
            if self.nets[unused] != [(target, target_pin)]:
                raise ChangeError(f"move_tie: {target}/{target_pin} drives {unused}, which has loads")
            self.disconnect(target, target_pin, unused)
        self.connect(target, target_pin, net)

    def use_spare(self, change):
        spare = need(change, "spare")
        cell = self.instance(spare)["cell"]
        match = re.fullmatch(r"(spare_\d+)_(\w+)", spare)
        if not match or match.group(2) == "tie":
            raise ChangeError(f"use_spare: {spare} is not a spare cell (spare_<cluster>_<kind>)")
        tie_net = match.group(1) + "_tie_lo"
        for pin, direction in self.pins[cell].items():
            net = self.net_of(spare, pin)
            if direction == "OUTPUT" and net is not None:
                raise ChangeError(f"use_spare: {spare} is in use, its output {pin} drives {net}")
            if direction == "INPUT" and net != tie_net:
                raise ChangeError(f"use_spare: {spare} is in use, its input {pin} is on {net or 'no net'}, "
                                  f"not on {tie_net}")
        for net in change.get("new_nets", []):
            self.create(net)
        self.tcl.append(f"eco_release {tcl_word(spare)}")
        connections = need(change, "pins")
        for pin, net in connections.items():
            if self.pins[cell].get(pin) == "INPUT":
                self.disconnect(spare, pin, tie_net)
            self.connect(spare, pin, net)

    def apply(self, changes):
        for number, change in enumerate(changes, 1):
            kind = need(change, "do")
            self.tcl.append("")
            self.tcl.append(f"# {number}: {kind}" + (f", {change['note']}" if "note" in change else ""))
            try:
                if kind == "disconnect":
                    self.disconnect(*self.split_pin(need(change, "pin")), need(change, "net"))
                elif kind == "connect":
                    self.connect(*self.split_pin(need(change, "pin")), need(change, "net"))
                elif kind == "move_tie":
                    self.move_tie(change)
                elif kind == "use_spare":
                    self.use_spare(change)
                else:
                    raise ChangeError(f"unknown change {kind!r}")
            except ChangeError as error:
                raise ChangeError(f"change {number} ({kind}): {error}")

        # every touched net that still has loads keeps exactly one driver
        for net in self.touched:
            drivers = self.drivers(net)
            loads = [entry for entry in self.nets[net] if not self.drives(*entry)]
            if loads and not drivers:
                raise ChangeError(f"{net} is left with {len(loads)} loads and no driver")
            if len(drivers) > 1:
                raise ChangeError(f"{net} is left with {len(drivers)} drivers: {', '.join(drivers)}")

    def write_netlist(self, path):
        text = self.netlist.text
        pieces = []
        position = 0
        replacements = sorted((self.netlist.spans[name], name) for name in self.edited)
        inserts = []
        if self.new_nets:
            if self.netlist.wire_end is None:
                raise ChangeError(f"{self.netlist.path}: no wire declaration to add the new nets after")
            inserts.append((self.netlist.wire_end,
                            "".join(f"\n wire {verilog_name(net, self.netlist.buses)};" for net in self.new_nets)))
        for (start, end), name in replacements:
            inserts.append((start, None, end, name))
        for entry in sorted(inserts, key=lambda item: item[0]):
            if len(entry) == 2:
                at, addition = entry
                pieces.append(text[position:at])
                pieces.append(addition)
                position = at
            else:
                start, _, end, name = entry
                pieces.append(text[position:start])
                pieces.append(self.instance_text(name))
                position = end
        pieces.append(text[position:])
        with open(path, "w") as handle:
            handle.write("".join(pieces))

    def instance_text(self, name):
        instance = self.netlist.instances[name]
        if any("[" in pin for pin in instance["pins"]):
            raise ChangeError(f"{name}: edits of an instance with bus pins are not handled")
        order = instance["order"]
        ranked = sorted(instance["pins"].items(), key=lambda item: order.index(item[0]) if item[0] in order else len(order))
        pins = [f".{pin}({verilog_name(net, self.netlist.buses)})" for pin, net in ranked]
        return f"{instance['cell']} {verilog_name(name, {})} (" + ",\n    ".join(pins) + ");"


def need(change, key):
    if key not in change:
        raise ChangeError(f"a {change.get('do', 'change')} needs {key}")
    return change[key]


TCL_HEADER = """\
# Database edits of {changes}, written by scripts/eco_edit.py
# from that change list and {netlist}, in the procedures of
# flow/common/eco_edits.tcl.
"""


def edit(args):
    with open(args.changes, "rb") as handle:
        changes = tomllib.load(handle)
    for key in ("level", "reason", "change"):
        if key not in changes:
            raise ChangeError(f"{args.changes} has no {key}")
    pins = read_lef_pins(args.lef)
    netlist = Netlist(args.netlist, pins)
    if netlist.name != changes["level"]:
        raise ChangeError(f"{args.changes} is for {changes['level']}, the netlist is {netlist.name}")
    editor = Editor(netlist, pins)
    editor.apply(changes["change"])

    editor.write_netlist(args.netlist_out)
    with open(args.tcl, "w") as handle:
        handle.write(TCL_HEADER.format(changes=args.changes, netlist=os.path.basename(args.netlist)))
        handle.write("\n".join(editor.tcl) + "\n")
    with open(args.nets, "w") as handle:
        handle.write("".join(f"{net}\n" for net in editor.touched))
    print(f"eco_edit: {len(changes['change'])} changes of {args.changes} applied to {netlist.name}: "
          f"{len(editor.edited)} instances edited, {len(editor.new_nets)} nets added, "
          f"{len(editor.touched)} nets touched")
    print(f"eco_edit: wrote {args.netlist_out}, {args.tcl}, {args.nets}")


def compare(args):
    edited = Netlist(args.edited)
    written = Netlist(args.written)
    faults = []
    for name in sorted(set(edited.instances) | set(written.instances)):
        first = edited.instances.get(name)
        second = written.instances.get(name)
        if first is None or second is None:
            faults.append(f"{name} only in {args.edited if first else args.written}")
            continue
        if first["cell"] != second["cell"]:
            faults.append(f"{name} is {first['cell']} in one and {second['cell']} in the other")
        for pin in sorted(set(first["pins"]) | set(second["pins"])):
            if first["pins"].get(pin) != second["pins"].get(pin):
                faults.append(f"{name}/{pin} on {first['pins'].get(pin)} against {second['pins'].get(pin)}")
    if set(edited.ports.items()) != set(written.ports.items()):
        faults.append("the ports differ")
    for fault in faults[:20]:
        print(f"FAIL  {fault}")
    count = sum(len(instance["pins"]) for instance in edited.instances.values())
    if faults:
        print(f"FAIL  eco netlist: {len(faults)} differences between {args.edited} and {args.written}")
        sys.exit(1)
    print(f"pass  eco netlist: {len(edited.instances)} instances and {count} connections of {args.edited} "
          f"are those of {args.written}")


def net_wiring(layout):
    """{net: wiring} of the signal nets of a DEF, spaces collapsed."""
    return {name: " ".join(wiring.split()) for name, _, wiring in layout.net_entries()}


def figures(args):
    start = Def(args.start)
    final = Def(args.final)
    with open(args.nets) as handle:
        touched = {line.strip() for line in handle if line.strip()}

    added = sorted(set(final.components) - set(start.components))
    removed = sorted(set(start.components) - set(final.components))
    moved = []
    resized = []
    for name in set(start.components) & set(final.components):
        before = start.components[name]
        after = final.components[name]
        if (before["x"], before["y"], before["orient"], before["status"]) != \
                (after["x"], after["y"], after["orient"], after["status"]):
            moved.append(name)
        if before["master"] != after["master"]:
            resized.append(name)

    before = net_wiring(start)
    after = net_wiring(final)
    rerouted = sorted(name for name in after if before.get(name) != after[name])
    plain = {name.replace("\\", "") for name in rerouted}
    others = sorted(name for name in rerouted if name.replace("\\", "") not in touched)
    unrouted = sorted(name for name in touched if name not in plain)

    print(f"FIGURE eco_cells_added {len(added)}")
    print(f"FIGURE eco_cells_removed {len(removed)}")
    print(f"FIGURE eco_cells_moved {len(moved)}")
    print(f"FIGURE eco_cells_resized {len(resized)}")
    print(f"FIGURE eco_nets_touched {len(touched)}")
    print(f"FIGURE eco_nets_rerouted {len(rerouted)}")
    print(f"FIGURE eco_nets_rerouted_untouched {len(others)}")
    if args.timing:
        for label, path in zip(("before", "after"), args.timing):
            with open(path) as handle:
                text = handle.read()
            lines = re.findall(r"^(\w+) setup (\S+) ps \(TNS (\S+)\), hold (\S+) ps \(TNS (\S+)\)", text, re.M)
            if not lines:
                raise ChangeError(f"{path}: no corner line of setup and hold slack")
            for corner, setup, _, hold, _ in lines:
                corner = corner.lower()
                print(f"FIGURE eco_setup_{corner}_{label}_ps {setup}")
                print(f"FIGURE eco_hold_{corner}_{label}_ps {hold}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized),
                         ("rerouted, not touched by the edits", others),
                         ("touched but with the start's wiring", unrouted)):
        if names:
            print(f"cells or nets {label}: {' '.join(names[:40])}{' ...' if len(names) > 40 else ''}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("edit")
    run.add_argument("changes")
    run.add_argument("--netlist", required=True)
    run.add_argument("--lef", action="append", required=True)
    run.add_argument("--netlist-out", required=True)
    run.add_argument("--tcl", required=True)
    run.add_argument("--nets", required=True)
    run = commands.add_parser("compare")
    run.add_argument("edited")
    run.add_argument("written")
    run = commands.add_parser("figures")
    run.add_argument("start")
    run.add_argument("final")
    run.add_argument("--nets", required=True)
    run.add_argument("--timing", nargs=2, metavar=("START", "FINAL"), help="the level's corner reports")
    args = parser.parse_args()
    try:
        {"edit": edit, "compare": compare, "figures": figures}[args.command](args)
    except ChangeError as error:
        print(f"eco_edit: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
