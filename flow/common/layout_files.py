"""Readers for the flow's settings, netlist ports and DEF, for the Python steps."""

import re


def read_settings(path):
    """The plain 'set NAME VALUE' lines of a level's settings.tcl. A braced
    value becomes a list of words, or stays text if it nests braces."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
                value = value if "{" in value else value.split()
            settings[match.group(1)] = value
    return settings


def read_ports(netlist, top):
    """Ports of the top module as (name, direction, msb, lsb); msb is None for a bit."""
    with open(netlist) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise SystemExit(f"{netlist}: module {top} not found")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            ports.append((name.strip(), direction, None if msb is None else int(msb), None if lsb is None else int(lsb)))
    return ports


def port_bits(ports):
    """Each bit of each port as its pin name."""
    bits = []
    for name, direction, msb, lsb in ports:
        if msb is None:
            bits.append((name, direction))
        else:
            step = 1 if lsb <= msb else -1
            for index in range(lsb, msb + step, step):
                bits.append((f"{name}[{index}]", direction))
    return bits


def unescape(name):
    return name.replace("\\", "")


class Def:
    """The parts of a DEF file that the floorplan checks read."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", self.text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.components = self._components()
        self.pins = self._pins()
        self.rows = self._rows()
        self.blockages = self._section("BLOCKAGES")

    def _section(self, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), self.text, re.S | re.M)
        return match.group(1) if match else ""

    def _components(self):
        components = {}
        for entry in self._section("COMPONENTS").split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            components[unescape(name)] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
            }
        return components

    def _pins(self):
        pins = {}
        for entry in re.split(r"\n\s*-\s+", "\n" + self._section("PINS")):
            match = re.match(r"(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry.strip(), re.S)
            if not match:
                continue
            name, net, rest = match.groups()
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            use = re.search(r"\+\s+USE\s+(\w+)", rest)
            pins[unescape(name)] = {
                "net": unescape(net),
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "use": use.group(1) if use else "SIGNAL",
                "special": "+ SPECIAL" in rest,
            }
        return pins

    def _rows(self):
        rows = []
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", self.text, re.M):
            name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            rows.append({
                "x": int(x) / self.units, "y": int(y) / self.units,
                "width": int(count_x) * int(step_x) / self.units,
            })
        return rows

    def net_entries(self):
        """Each signal net as (name as written, connection text, wiring text)."""
        for entry in self._section("NETS").split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            connections, _, wiring = rest.partition("+")
            yield name, connections, wiring

    def nets(self):
        """Signal nets as {name: [(instance, pin), ..]}; PIN for a port."""
        return {unescape(name): [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
                for name, connections, _ in self.net_entries()}

    def special_layers(self):
        """Layers of every special wire (the supply grid)."""
        section = self._section("SPECIALNETS")
        return set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+", section))
