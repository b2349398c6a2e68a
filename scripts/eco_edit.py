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


def read_lef(paths):
    """Signal pins {macro: {pin: direction}}, with each macro's size in um and class."""
    macros = {}
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif words[0] == "SIZE" and macro and not pin:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and macro and not pin:
                    classes[macro] = words[1]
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
    return macros, sizes, classes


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


# names that a new synthesis keeps

REGISTER = re.compile(r"(.+)\$_[A-Z]+_[A-Z0-9]+_")
SPARE = re.compile(r"spare_(\d+)_(\w+)")
SPARE_KIND = re.compile(r"[a-z]+\d*_\d+|[a-z]+\d*")
KEPT_CELLS = ("TIEHI", "TIELO", "ICG")

# keys of each change
KEYS = {
    "disconnect": {"pin"},
    "connect": {"pin", "net"},
    "move_tie": {"from", "to"},
    "use_spare": {"spare", "pins", "new_nets", "near"},
    "move_loads": {"net", "to", "loads"},
}


class Editor:
    def __init__(self, netlist, library, layout=None):
        self.netlist = netlist
        self.pins, self.sizes, self.classes = library
        self.layout_path = layout
        self.layout = None
        self.nets = netlist.connections()
        self.start_nets = {net: set(entries) for net, entries in self.nets.items()}
        self.registers = {}
        for name in netlist.instances:
            match = REGISTER.fullmatch(name)
            if match:
                self.registers.setdefault(match.group(1), []).append(name)
        self.new_nets = []
        self.touched = []
        self.edited = set()
        self.tcl = []
        self.resolved = []

    # objects

    def kept_instance(self, name):
        """The netlist's instance of a register, spare or cell that the RTL
        instantiates, as the change list names it."""
        if "$" in name:
            raise ChangeError(f"{name}: name the register as the RTL does, without the synthesis suffix")
        if SPARE.fullmatch(name):
            self.instance(name)
            return name
        if name in self.netlist.instances:
            cell = self.netlist.instances[name]["cell"]
            leaf = name.rsplit("/", 1)[-1]
            held = cell.startswith(KEPT_CELLS) or self.classes.get(cell) == "BLOCK"
            if held and leaf.startswith("u_") and not re.search(r"_\d+$", leaf):
                return name
            raise ChangeError(f"{name} ({cell}) is named by synthesis or the layout, which a new synthesis "
                              "can rename: name a register, a spare, a tie, clock gate or macro of the RTL, or a port")
        found = self.registers.get(name, [])
        if not found:
            raise ChangeError(f"no register {name} in {self.netlist.path}")
        if len(found) > 1:
            raise ChangeError(f"register {name} matches {len(found)} flops: {', '.join(found)}")
        if "CLK" not in self.pins.get(self.netlist.instances[found[0]]["cell"], {}):
            raise ChangeError(f"{found[0]} is not a flop")
        return found[0]

    def kept_pin(self, text):
        if "/" not in text:
            raise ChangeError(f"pin {text!r} is not written INSTANCE/PIN")
        name, pin = text.rsplit("/", 1)
        instance = self.kept_instance(name)
        self.direction(instance, pin)
        return instance, pin

    def net_ref(self, text):
        """A net, named by a kept pin on it, a port or a new net of the list."""
        if text in self.new_nets:
            return text
        if "/" in text:
            instance, pin = self.kept_pin(text)
            net = self.net_of(instance, pin)
            if net is None:
                raise ChangeError(f"{text} is open, so it names no net")
            return net
        if text in self.netlist.ports:
            return text
        raise ChangeError(f"{text!r} is neither a port nor a new net of this list: name a net by a pin of "
                          "a register, spare or tie on it")

    def note(self, text):
        self.resolved.append(text)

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

    # placement, for the spare nearest a cell

    def centre(self, name):
        if self.layout_path is None:
            raise ChangeError("near needs the start layout (--def)")
        if self.layout is None:
            self.layout = Def(self.layout_path)
        place = self.layout.components.get(name)
        if place is None or place["x"] is None:
            raise ChangeError(f"{name} is not placed in {self.layout_path}")
        width, height = self.sizes.get(place["master"], (0.0, 0.0))
        if place["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return place["x"] + width / 2, place["y"] + height / 2

    def clusters_by_distance(self, name):
        x, y = self.centre(name)
        distances = []
        for instance in self.netlist.instances:
            match = re.fullmatch(r"spare_(\d+)_tie", instance)
            if match:
                cx, cy = self.centre(instance)
                distances.append((round(abs(x - cx) + abs(y - cy), 3), match.group(1)))
        if not distances:
            raise ChangeError("no spare_<cluster>_tie cell in the netlist")
        return sorted(distances)

    # edits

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
            raise ChangeError(f"no net {net}")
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
        if net in self.nets or net in self.netlist.wires or net in self.netlist.ports:
            raise ChangeError(f"the new net {net} exists already")
        self.nets[net] = []
        self.new_nets.append(net)
        self.touch(net)
        self.tcl.append(f"eco_create_net {tcl_word(net)}")

    def change_disconnect(self, change):
        instance, pin = self.kept_pin(need(change, "pin"))
        net = self.net_of(instance, pin)
        if net is None:
            raise ChangeError(f"{instance}/{pin} is open already")
        self.note(f"{change['pin']} leaves {net}")
        self.disconnect(instance, pin, net)

    def change_connect(self, change):
        instance, pin = self.kept_pin(need(change, "pin"))
        net = self.net_ref(need(change, "net"))
        self.note(f"{change['pin']} onto {net}" + ("" if net == change["net"] else f" (the net {change['net']})"))
        self.connect(instance, pin, net)

    def move_tie(self, change):
        source, source_pin = self.kept_pin(need(change, "from"))
        target, target_pin = self.kept_pin(need(change, "to"))
        for name in (source, target):
            cell = self.instance(name)["cell"]
            if not cell.startswith(("TIEHI", "TIELO")):
                raise ChangeError(f"move_tie: {name} is a {cell}, not a tie cell")
        net = self.net_of(source, source_pin)
        if net is None:
            raise ChangeError(f"{source}/{source_pin} is open, so it has no net to move")
        self.note(f"the net at {change['from']} is {net}")
        self.disconnect(source, source_pin, net)

        # The unused tie of a pair may drive a net of its own with no load,
        # which goes with the move.
        unused = self.net_of(target, target_pin)
        if unused is not None:
            if self.nets[unused] != [(target, target_pin)]:
                raise ChangeError(f"move_tie: {target}/{target_pin} drives {unused}, which has loads")
            self.note(f"{change['to']} leaves its own unloaded net {unused}")
            self.disconnect(target, target_pin, unused)
        self.connect(target, target_pin, net)

    def spare_of(self, change):
        spare = need(change, "spare")
        near = change.get("near")
        if SPARE.fullmatch(spare):
            if near is not None:
                cluster = SPARE.fullmatch(spare).group(1)
                order = self.clusters_by_distance(self.kept_instance(near))
                distance = dict((number, value) for value, number in order)
                if cluster not in distance:
                    raise ChangeError(f"use_spare: {spare} has no cluster tie spare_{cluster}_tie")
                if distance[cluster] > order[0][0]:
                    raise ChangeError(f"use_spare: cluster {cluster} lies {distance[cluster]} um from {near}, and "
                                      f"cluster {order[0][1]} is nearer, {order[0][0]} um")
            return spare
        if not SPARE_KIND.fullmatch(spare):
            raise ChangeError(f"use_spare: {spare!r} is neither a spare (spare_<cluster>_<kind>) nor a kind (inv_0)")
        if near is None:
            raise ChangeError(f"use_spare: the kind {spare} needs near, the cell whose nearest cluster it is taken from")
        order = self.clusters_by_distance(self.kept_instance(near))
        cluster = order[0][1]
        following = f", next cluster {order[1][1]} at {order[1][0]} um" if len(order) > 1 else ""
        self.note(f"nearest cluster to {near}: {cluster}, {order[0][0]} um{following}")
        return f"spare_{cluster}_{spare}"

    def use_spare(self, change):
        spare = self.spare_of(change)
        cell = self.instance(spare)["cell"]
        match = SPARE.fullmatch(spare)
        if match.group(2) == "tie":
            raise ChangeError(f"use_spare: {spare} is its cluster's tie, not a spare cell")
        tie_net = f"spare_{match.group(1)}_tie_lo"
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
        for pin, text in connections.items():
            self.direction(spare, pin)
            net = self.net_ref(text)
            self.note(f"{spare}/{pin} onto {net}" + ("" if net == text else f" (the net {text})"))
            if self.pins[cell].get(pin) == "INPUT":
                self.disconnect(spare, pin, tie_net)
            self.connect(spare, pin, net)

    def move_loads(self, change):
        source = self.net_ref(need(change, "net"))
        target = self.net_ref(need(change, "to"))
        if source == target:
            raise ChangeError(f"move_loads: {change['net']} and {change['to']} are one net, {source}")
        loads = need(change, "loads")
        if loads == "all":
            # every load that the net had in the start netlist, not the pins
            # that earlier changes of the list put on it
            pins = [entry for entry in self.nets[source]
                    if entry in self.start_nets.get(source, set()) and not self.drives(*entry)]
            if not pins:
                raise ChangeError(f"move_loads: {source} has no load to move")
        elif isinstance(loads, list) and loads:
            pins = [self.kept_pin(text) for text in loads]
        else:
            raise ChangeError('move_loads: loads is "all" or a list of pins')
        for instance, pin in pins:
            if instance == "PIN":
                raise ChangeError(f"move_loads: port {pin} is a load of {source}, and a port cannot move")
            if self.net_of(instance, pin) != source:
                raise ChangeError(f"move_loads: {instance}/{pin} is not on {source}")
        names = " ".join(f"{instance}/{pin}" for instance, pin in pins)
        self.note(f"the net at {change['net']} is {source}; {len(pins)} loads to {target}: {names}")
        for instance, pin in pins:
            self.disconnect(instance, pin, source)
            self.connect(instance, pin, target)

    def apply(self, changes):
        for number, change in enumerate(changes, 1):
            kind = need(change, "do")
            self.tcl.append("")
            self.tcl.append(f"# {number}: {kind}" + (f", {change['note']}" if "note" in change else ""))
            header = len(self.tcl)
            self.resolved = []
            try:
                if kind not in KEYS:
                    raise ChangeError(f"unknown change {kind!r}")
                unknown = set(change) - KEYS[kind] - {"do", "note"}
                if unknown:
                    raise ChangeError(f"unknown keys {', '.join(sorted(unknown))}")
                {"disconnect": self.change_disconnect, "connect": self.change_connect, "move_tie": self.move_tie,
                 "use_spare": self.use_spare, "move_loads": self.move_loads}[kind](change)
            except ChangeError as error:
                raise ChangeError(f"change {number} ({kind}): {error}")
            for line in self.resolved:
                print(f"eco_edit: change {number} ({kind}): {line}")
            self.tcl[header:header] = [f"# {line}" for line in self.resolved]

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
    unknown = set(changes) - {"level", "reason", "change"}
    if unknown:
        raise ChangeError(f"{args.changes}: unknown keys {', '.join(sorted(unknown))}")
    library = read_lef(args.lef)
    netlist = Netlist(args.netlist, library[0])
    if netlist.name != changes["level"]:
        raise ChangeError(f"{args.changes} is for {changes['level']}, the netlist is {netlist.name}")
    editor = Editor(netlist, library, args.layout)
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
    run.add_argument("--def", dest="layout", help="the start layout, for a spare taken near a cell")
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
