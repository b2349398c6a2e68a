#!/usr/bin/env python3
"""Standard-cell power of the workload's windows by group of cells and by unit."""

import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys

from verdict import Unreadable, need, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import kit_lefs, read_lef_cells  # noqa: E402
from eco_edit import ChangeError, Netlist  # noqa: E402

WINDOWS = ("full", "idle", "half")
PARTITION = "mceq_carrier"
COPIES = ("u_carrier0", "u_carrier1", "u_carrier2", "u_carrier3")
SUM_TOLERANCE = 0.001
UNANNOTATED_LIMIT = 0.01
UNASSIGNED_LIMIT = 0.01
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

GROUPS = ("clock buffers and inverters", "clock gates", "register clock pins", "rest of the registers",
          "hold buffers", "combinational logic")
LEAKAGE = tuple(f"leakage, {name}" for name in THRESHOLDS.values())

# Names that the tools give: synthesis (_123_), the layout tool's repair,
# hold repair, port buffers, physical cells and the REVISION nets' buffers.
# Every other instance name comes from the RTL or the floorplan and must
# belong to a unit below.
TOOL_NAMES = re.compile(r"_\d+_|(rebuffer|even|hold|input|output|load_slew|remap|split|wire|max_length|clkload)\d+"
                        r"|(FILLER|TAP|PHY_EDGE_ROW)_\w+|revision_chain_\d+_\d+")

PARTITION_UNITS = {
    "butterfly": r"u_butterfly/",
    "canceller": r"u_canceller/",
    "decision feedback": r"u_dfe/",
    "LMS engine": r"u_lms/",
    "register block": r"u_regs/",
    "memory interface": r"u_(sample|decision)_ram/",
    "partition input": r"(sample_\w+(\[\d+\])?|reset)\$|u_sample_gate/",
    "clock tree": r"clkbuf_",
    "spares": r"spare_\d+_",
}
# The exchange has no registers of its own (mceq_exchange is wiring and the
# valid gating): its cells are found from its sinks, below.
TOP_UNITS = {
    "input stations": r"u_in_station/",
    "output stations": r"u_out_station/",
    "exchange": r"u_exchange/",
    "monitor": r"u_monitor/",
    "bridge": r"u_cfg_bridge/",
    "ring": r"u_ring_node/",
    "carrier control": r"u_carrier_ctrl/|u_carrier_gate\d/",
    "top registers": r"u_top_regs/",
    "resets": r"u_(core|ring)_reset/",
    "clock tree": r"clkbuf_|u_carrier\d_trunk\d+$",
    "spares": r"spare_\d+_",
}
# sinks that stand for the exchange: the partitions' neighbor inputs and
# the adjacent-instance outputs
EXCHANGE_PINS = re.compile(r"(nlo|nhi)_(valid|data)(\[\d+\])?$")
EXCHANGE_PORTS = re.compile(r"adj[we]_dec_out(_valid)?(\[\d+\])?$")
NO_UNIT = "without a unit"


def unit_of(name, rules):
    for unit, pattern in rules.items():
        if re.match(pattern, name):
            return unit
    return None


class Level:
    """One level's netlist as a graph of cells, each cell with its unit."""

    def __init__(self, path, views, rules):
        self.rules = rules
        self.order = list(rules)
        try:
            self.netlist = Netlist(need(path), {cell: set(pins) for cell, pins in views.items()})
        except ChangeError as error:
            raise Unreadable(str(error)) from None
        self.fanin = collections.defaultdict(set)
        self.fanout = collections.defaultdict(set)
        self.driver = {}
        self.cells = {}
        self.partitions = []
        sinks = collections.defaultdict(list)
        for name in self.netlist.order:
            instance = self.netlist.instances[name]
            pins = views.get(instance["cell"])
            if pins is None:
                raise Unreadable(f"{path}: {name} is a {instance['cell']}, which has no view")
            if instance["cell"] == PARTITION:
                self.partitions.append(name)
            else:
                self.cells[name] = instance["cell"]
            for pin, net in instance["pins"].items():
                if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ_]+", net):
                    continue
                if pins.get(pin) is None:
                    raise Unreadable(f"{path}: {name} has a pin {pin} that its view lacks")
                if pins[pin] == "OUTPUT":
                    self.driver[net] = name
                else:
                    sinks[net].append((name, pin))
        for port, direction in self.netlist.ports.items():
            if direction == "input":
                self.driver.setdefault(port, None)
        for net, loads in sinks.items():
            source = self.driver.get(net)
            if source is None or source in self.partitions:
                continue
            for name, _ in loads:
                if name not in self.partitions:
                    self.fanin[name].add(source)
                    self.fanout[source].add(name)
        self.sinks = sinks

    def named(self):
        """{cell: unit} of every cell that the RTL or the floorplan names,
        and the names that fit no unit."""
        units = {}
        unknown = []
        for name in self.cells:
            if TOOL_NAMES.fullmatch(name):
                continue
            unit = unit_of(name, self.rules)
            if unit is None:
                unknown.append(name)
            else:
                units[name] = unit
        return units, unknown

    def spread(self, unit, frontier, neighbours):
        """Level by level from the frontier: a cell without a unit takes the
        unit that most of its neighbours of the level before it have, a tie
        going to the unit listed first."""
        while frontier:
            votes = {}
            for cell in frontier:
                for other in sorted(neighbours.get(cell, ())):
                    if other not in unit:
                        votes.setdefault(other, collections.Counter())[unit[cell]] += 1
            for other, counts in votes.items():
                unit[other] = min(counts, key=lambda name: (-counts[name], self.order.index(name)))
            frontier = sorted(votes)

    def assign(self, clock_cells, exchange):
        """{cell: unit}: each cell takes the unit of the nearest named cell
        that it feeds, and a cell that feeds none takes that of the nearest
        cell that drives it. Clock-network cells and clock gates lead their
        fan-in back to their own unit but count in the clock tree."""
        unit, unknown = self.named()
        for name in clock_cells:
            unit.setdefault(name, "clock tree")
        if exchange:
            nets = [net for net, loads in self.sinks.items()
                    if any(name in self.partitions and EXCHANGE_PINS.match(pin) for name, pin in loads)]
            nets += [port for port, direction in self.netlist.ports.items()
                     if direction == "output" and EXCHANGE_PORTS.match(port)]
            for net in nets:
                source = self.driver.get(net)
                if source is not None and source not in self.partitions:
                    self.fanin[f"exchange:{net}"].add(source)
                    unit[f"exchange:{net}"] = "exchange"
        self.spread(unit, sorted(unit), self.fanin)
        self.spread(unit, sorted(name for name in unit if name in self.cells), self.fanout)
        final = {name: unit.get(name, NO_UNIT) for name in self.cells}
        for name in clock_cells:
            final[name] = "clock tree"
        return final, unknown

    def clock_levels(self, clock_cells):
        """The fewest and most clock cells from the level's clock port to a
        register or SRAM clock pin."""
        depth = {}

        def levels(name):
            if name not in depth:
                inputs = [net for pin, net in self.netlist.instances[name]["pins"].items() if pin in ("A", "CLK")]
                source = self.driver.get(inputs[0]) if inputs else None
                depth[name] = 1 + (levels(source) if source in clock_cells else 0)
            return depth[name]

        reached = [levels(source) for net, loads in self.sinks.items() for name, pin in loads
                   if pin in ("CLK", "clk") and name not in clock_cells
                   for source in [self.driver.get(net)] if source in clock_cells]
        return min(reached, default=0), max(reached, default=0)

    def output_net(self, name):
        return next((net for pin, net in self.netlist.instances[name]["pins"].items()
                     if self.driver.get(net) == name), "")


def views():
    """{cell: {pin bit: direction}} of the kit's cells and the SRAM, and
    the class of each cell."""
    cells = read_lef_cells(kit_lefs())
    pins = {name: {pin: value[0] for pin, value in cell["pins"].items() if value[1] not in ("POWER", "GROUND")}
            for name, cell in cells.items()}
    return pins, {name: cell["class"] for name, cell in cells.items()}


def session(args, window, saif, pins, out):
    """One layout session of a window: every cell's power into a table."""
    table = os.path.join(out, f"{window}_cells.tsv")
    report = os.path.join(out, f"{window}_power.json")
    log_file = os.path.join(out, f"{window}_session.log")
    for stale in (table, table + ".clock_pins", report, report + ".annotation"):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, GRADE=args.grade, SAIF=saif, PINS=pins, POWER=report, INSTANCES=table,
                       CLOCKS=args.clocks, PARTITION_NETLIST=args.partition_netlist, TOP_NETLIST=args.top_netlist,
                       PARTITION_SPEF=args.partition_spef, TOP_SPEF=args.top_spef)
    print(f"power of every cell in the {window} window: log {log_file}")
    with open(log_file, "w") as log:
        result = subprocess.run(shlex.split(args.pnr) + ["scripts/power_breakdown.tcl"], env=environment,
                                cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Unreadable(f"the power session of the {window} window failed, log {log_file}")
    return table, report, session_period_ns(log_file)


def grade_period_ns(grade):
    """core_clk's period in the grade's design file."""
    path = os.path.join(ROOT, f"designs/mceq_top_{grade}.json" if grade else "design.json")
    with open(need(path)) as handle:
        clocks = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}
    if "core_clk" not in clocks:
        raise Unreadable(f"{path}: no core_clk")
    return clocks["core_clk"]


def activity_period_ns(activity, window):
    """The clock period that the idle-power step simulated a window at, from
    the bench's plusarg in its run log."""
    log_file = os.path.join(activity, f"{window}_sim.log")
    with open(need(log_file)) as handle:
        found = re.findall(r"\+period_ns=(\S+)", handle.readline())
    if len(found) != 1:
        raise Unreadable(f"{log_file}: no single +period_ns in the run's command")
    return float(found[0])


def session_period_ns(log_file):
    """core_clk's period as a layout session's constraints set it."""
    with open(need(log_file)) as handle:
        found = re.findall(r"^core_clk period_ns (\S+)$", handle.read(), re.M)
    if len(found) != 1:
        raise Unreadable(f"{log_file}: no single line with core_clk's period")
    return float(found[0])


def read_table(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "clock", "sequential", "internal", "switching", "leakage"]:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[2] not in ("0", "1") or fields[3] not in ("0", "1"):
                raise Unreadable(f"{path}:{number}: unreadable line")
            try:
                power = tuple(float(value) for value in fields[4:])
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable power") from None
            if fields[1].startswith(PHYSICAL) and not any(power):
                continue
            rows[fields[0]] = (fields[1], fields[2] == "1", fields[3] == "1") + power
    if not rows:
        raise Unreadable(f"{path}: no cells")
    return rows


def read_clock_pins(path):
    found = {}
    with open(need(path)) as handle:
        if handle.readline().rstrip("\n") != "instance\tinternal":
            raise Unreadable(f"{path}: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                found[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: unreadable line") from None
    return found


def split_name(instance):
    """(copy or None, name within its level)"""
    head, _, rest = instance.partition("/")
    if head in COPIES and rest:
        return head, rest
    return None, instance


def cell_kind(master):
    """The library function and size of a master, without its threshold."""
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def name_group(name):
    """What made a cell, for a tool's name, or its RTL register or gate
    without bit indices."""
    for pattern, label in ((r"_\d+_", "synthesis"), (r"rebuffer\d+|even\d+|load_slew\d+|split\d+|wire\d+|max_length\d+",
                                                       "repair buffers"), (r"remap\d+", "repair remap"),
                           (r"hold\d+", "hold repair"), (r"(input|output)\d+", "port buffers"),
                           (r"clkbuf_\w+|u_carrier\d_trunk\d+", "clock tree builder"),
                           (r"revision_chain_\d+_\d+", "REVISION net buffers")):
        if re.fullmatch(pattern, name):
            return label
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"/u_icg$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def table(headings, rows, widths=None):
    """A reStructuredText simple table."""
    widths = widths or [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(value).ljust(width) if index == 0 else str(value).rjust(width)
                         for index, (value, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(headings), rule] + [line(row) for row in rows] + [rule])


def milliwatts(value):
    return f"{1e3 * value:.3f}"


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="the layout tool's command line, from tools/tools.mk")
    parser.add_argument("--grade", default=os.environ.get("GRADE", ""),
                        help="speed grade, empty for the 1.0 GHz grade: its constraints, clock and default files")
    parser.add_argument("--activity", help="the idle-power script's output: the windows' SAIFs and pin lists")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--partition-spef")
    parser.add_argument("--top-spef")
    parser.add_argument("--clocks", default="propagated", choices=("propagated", "ideal"))
    parser.add_argument("--target-mw", type=float, help="full-load standard-cell power to reach")
    parser.add_argument("--out")
    args = parser.parse_args()
    suffix = f"_{args.grade}" if args.grade else ""
    defaults = {"activity": f"build/scripts{suffix}/idle_power",
                "partition_netlist": f"build/mceq_carrier{suffix}/final.v",
                "top_netlist": f"build/mceq_top{suffix}/final.v",
                "partition_spef": f"build/signoff/mceq_carrier{suffix}/parasitics/typical.spef",
                "top_spef": f"build/signoff/mceq_top{suffix}/parasitics/typical.spef",
                "out": f"build/scripts{suffix}/power_breakdown"}
    for key, value in defaults.items():
        if getattr(args, key) is None:
            setattr(args, key, value)
    period_ns = grade_period_ns(args.grade)

    for key in ("activity", "partition_netlist", "top_netlist", "partition_spef", "top_spef", "out"):
        setattr(args, key, os.path.abspath(getattr(args, key)))
    activity = {}
    for window in WINDOWS:
        activity[window] = (need(os.path.join(args.activity, f"{window}.saif")),
                            need(os.path.join(args.activity, f"{window}_pins.tcl")))
    for path in (args.partition_netlist, args.top_netlist, args.partition_spef, args.top_spef):
        need(path)
    os.makedirs(args.out, exist_ok=True)

    # units by name
    pins, classes = views()
    partition = Level(args.partition_netlist, pins, PARTITION_UNITS)
    pins[PARTITION] = {port: direction.upper() for port, direction in partition.netlist.ports.items()}
    top = Level(args.top_netlist, pins, TOP_UNITS)
    levels = {"partition": partition, "top": top}
    unknown = {level: level_data.named()[1] for level, level_data in levels.items()}
    if any(unknown.values()):
        examples = ", ".join(name for names in unknown.values() for name in names[:2])
        text = (f"{len(unknown['partition'])} cells of the partition and {len(unknown['top'])} of the top "
                f"fit no unit ({examples})")
    else:
        text = f"{sum(len(level.named()[0]) for level in levels.values())} named cells"
    verdict.check("every named instance in a known unit", not any(unknown.values()), text)

    # every cell's power, one session a window
    cells = {}
    clock_pins = {}
    totals = {}
    for window in WINDOWS:
        saif, pin_list = activity[window]
        table_file, report, session_period = session(args, window, saif, pin_list, args.out)
        simulated = activity_period_ns(args.activity, window)
        verdict.check(f"{window} window at the grade's clock",
                      abs(session_period - period_ns) < 1e-6 and abs(simulated - period_ns) < 1e-6,
                      f"core_clk {session_period:g} ns in the session and {simulated:g} ns in the simulation, "
                      f"{period_ns:g} ns for {args.grade or 'the 1.0 GHz grade'}")
        with open(need(report)) as handle:
            totals[window] = json.load(handle)
        with open(need(report + ".annotation")) as handle:
            counts = {key: int(value) for key, value in re.findall(r"^(\w+)\s+(\d+)$", handle.read(), re.M)}
        if "unannotated" not in counts:
            raise Unreadable(f"{report}.annotation: no count of unannotated pins")
        share = counts["unannotated"] / sum(counts.values())
        verdict.check(f"{window} window activity", share <= UNANNOTATED_LIMIT,
                      f"{counts['unannotated']} of {sum(counts.values())} pins without simulated activity")
        cells[window] = read_table(table_file)
        clock_pins[window] = read_clock_pins(table_file + ".clock_pins")
    if any(set(cells[window]) != set(cells["full"]) for window in WINDOWS):
        raise Unreadable("the windows' sessions list different cells")

    # clock-network cells of each level, the same in every copy
    clock_cells = {"partition": set(), "top": set()}
    for instance, row in cells["full"].items():
        copy, name = split_name(instance)
        if row[1] or row[0].startswith("ICG"):
            clock_cells["top" if copy is None else "partition"].add(name)
    units = {}
    for level, level_data in levels.items():
        units[level], _ = level_data.assign(clock_cells[level], exchange=(level == "top"))
    with open(os.path.join(args.out, "units.tsv"), "w") as handle:
        handle.write("# Generated by scripts/power_breakdown.py; do not edit.\nlevel\tinstance\tunit\n")
        for level in levels:
            for name in sorted(units[level]):
                handle.write(f"{level}\t{name}\t{units[level][name]}\n")

    # groups and units of each window
    group_power = {window: collections.Counter() for window in WINDOWS}
    group_count = collections.Counter()
    unit_power = {window: collections.Counter() for window in WINDOWS}
    copy_power = {window: collections.Counter() for window in WINDOWS}
    sram_power = collections.Counter()
    register_internal = collections.Counter()
    unknown_threshold = set()
    detail = collections.defaultdict(list)
    for window in WINDOWS:
        for instance, (master, clock, sequential, internal, switching, leakage) in cells[window].items():
            copy, name = split_name(instance)
            level = "top" if copy is None else "partition"
            if classes.get(master, "").startswith("BLOCK"):
                sram_power[window] += internal + switching + leakage
                continue
            if name not in units[level]:
                raise Unreadable(f"{instance} is in the power table but not in the {level} netlist")
            dynamic = internal + switching
            if re.fullmatch(r"hold\d+", name):
                parts = [("hold buffers", dynamic)]
            elif master.startswith("ICG"):
                parts = [("clock gates", dynamic)]
            elif clock:
                parts = [("clock buffers and inverters", dynamic)]
            elif sequential:
                if instance not in clock_pins[window]:
                    raise Unreadable(f"{instance}: a register without its clock-pin power")
                pin_power = clock_pins[window][instance]
                parts = [("register clock pins", pin_power), ("rest of the registers", dynamic - pin_power)]
                register_internal[window] += internal
            else:
                parts = [("combinational logic", dynamic)]
            threshold = re.search(r"_ASAP7_75t_(\w+)$", master)
            if threshold and threshold.group(1) in THRESHOLDS:
                parts.append((f"leakage, {THRESHOLDS[threshold.group(1)]}", leakage))
            else:
                unknown_threshold.add(master)
            unit = units[level][name]
            if window == "full":
                group_count["standard cells"] += 1
            for group, value in parts:
                group_power[window][group] += value
                if window == "full":
                    group_count[group] += 1
                    detail[group].append((value, instance, master, level, unit, name))
            total = internal + switching + leakage
            unit_power[window][(level, unit)] += total
            if copy:
                copy_power[window][copy] += total
            else:
                copy_power[window]["top"] += total

    verdict.check("every cell's threshold class known", not unknown_threshold, ", ".join(sorted(unknown_threshold)))
    standard = {window: sum(group_power[window].values()) for window in WINDOWS}
    for window in WINDOWS:
        reported = totals[window]["Total"]["total"] - totals[window]["Macro"]["total"]
        error = abs(standard[window] - reported) / reported
        verdict.check(f"{window} window adds up", error <= SUM_TOLERANCE,
                      f"cells {milliwatts(standard[window])} mW, the power report {milliwatts(reported)} mW "
                      f"({100 * error:.3f}%)")
        verdict.check(f"{window} window clock pins within register power",
                      group_power[window]["register clock pins"] <= register_internal[window],
                      f"{milliwatts(group_power[window]['register clock pins'])} of "
                      f"{milliwatts(register_internal[window])} mW internal")
        without = unit_power[window][("partition", NO_UNIT)] + unit_power[window][("top", NO_UNIT)]
        verdict.check(f"{window} window power with a unit", without < UNASSIGNED_LIMIT * standard[window],
                      f"{milliwatts(without)} mW without one ({100 * without / standard[window]:.2f}%)")

    # report
    full = standard["full"]
    group_rows = []
    for group in GROUPS + LEAKAGE:
        group_rows.append([group, group_count[group]] + [milliwatts(group_power[window][group]) for window in WINDOWS]
                          + [f"{100 * group_power['full'][group] / full:.1f}%"])
    group_rows.append(["standard cells", group_count["standard cells"]]
                      + [milliwatts(standard[window]) for window in WINDOWS] + ["100.0%"])
    group_rows.append(["SRAMs, left out", len([1 for row in cells["full"].values()
                                               if classes.get(row[0], "").startswith("BLOCK")])]
                      + [milliwatts(sram_power[window]) for window in WINDOWS] + [""])

    unit_rows = []
    unit_count = collections.Counter((level, unit) for level in levels for name, unit in units[level].items()
                                     if not levels[level].cells[name].startswith(PHYSICAL))
    for unit in list(PARTITION_UNITS) + [NO_UNIT]:
        key = ("partition", unit)
        if unit == NO_UNIT and not any(unit_power[window][key] for window in WINDOWS):
            continue
        unit_rows.append([unit, unit_count[key]]
                         + [milliwatts(unit_power[window][key] / len(COPIES)) for window in WINDOWS]
                         + [f"{100 * unit_power['full'][key] / full:.1f}%"])
    partition_total = {window: sum(value for (level, _), value in unit_power[window].items() if level == "partition")
                       for window in WINDOWS}
    unit_rows.append(["one partition, mean of four",
                      sum(unit_count[("partition", unit)] for unit in list(PARTITION_UNITS) + [NO_UNIT])]
                     + [milliwatts(partition_total[window] / len(COPIES)) for window in WINDOWS]
                     + [f"{100 * partition_total['full'] / full:.1f}%"])
    unit_rows.append(["four partitions", ""] + [milliwatts(partition_total[window]) for window in WINDOWS]
                     + [f"{100 * partition_total['full'] / full:.1f}%"])
    for unit in list(TOP_UNITS) + [NO_UNIT]:
        key = ("top", unit)
        if unit == NO_UNIT and not any(unit_power[window][key] for window in WINDOWS):
            continue
        unit_rows.append([unit, unit_count[key]] + [milliwatts(unit_power[window][key]) for window in WINDOWS]
                         + [f"{100 * unit_power['full'][key] / full:.1f}%"])
    top_total = {window: standard[window] - partition_total[window] for window in WINDOWS}
    unit_rows.append(["top", sum(unit_count[("top", unit)] for unit in list(TOP_UNITS) + [NO_UNIT])]
                     + [milliwatts(top_total[window]) for window in WINDOWS]
                     + [f"{100 * top_total['full'] / full:.1f}%"])
    unit_rows.append(["standard cells", ""] + [milliwatts(standard[window]) for window in WINDOWS] + ["100.0%"])

    copy_rows = [[copy] + [milliwatts(copy_power[window][copy]) for window in WINDOWS] for copy in COPIES + ("top",)]

    ranked = sorted(GROUPS + LEAKAGE, key=lambda group: -group_power["full"][group])[:3]
    lines = [
        "Power by group and unit",
        "=======================",
        "",
        "Generated by scripts/power_breakdown.py; do not edit. Standard-cell power at TT with the",
        f"workload's activity from {args.activity}, on {args.partition_netlist} and {args.top_netlist}",
        "with their parasitics. Groups hold internal and switching power, and leakage stands",
        "apart by threshold class. Power is in mW.",
        "",
        "By group",
        "--------",
        "",
        table(["group", "cells", "full", "idle", "100G", "of full"], group_rows),
        "",
        "By unit",
        "-------",
        "",
        "Partition units are per copy, the mean of the four, and their share counts all four.",
        "",
        table(["unit", "cells", "full", "idle", "100G", "of full"], unit_rows),
        "",
        "Partition copies",
        "----------------",
        "",
        table(["copy", "full", "idle", "100G"], copy_rows),
        "",
        "Largest groups at full load",
        "---------------------------",
        "",
        "Each group by unit, with the four partition copies together, by cell and by the",
        "register or tool that named the cells, and its five largest cells.",
    ]
    for group in ranked:
        entries = detail[group]
        lines += ["", group, "~" * len(group), ""]
        for title, key in (("unit", lambda entry: f"{entry[4]} ({entry[3]})"),
                           ("cell", lambda entry: cell_kind(entry[2])),
                           ("name", lambda entry: name_group(entry[5]))):
            sums = collections.Counter()
            numbers = collections.Counter()
            for entry in entries:
                sums[key(entry)] += entry[0]
                numbers[key(entry)] += 1
            rows = [[label, numbers[label], milliwatts(value), f"{100 * value / group_power['full'][group]:.1f}%"]
                    for label, value in sums.most_common(6)]
            lines += [table([f"by {title}", "cells", "full", "of group"], rows), ""]
        rows = [[instance, cell_kind(master), levels[level].output_net(name), f"{1e6 * value:.2f}"]
                for value, instance, master, level, _, name in sorted(entries, reverse=True)[:5]]
        lines += [table(["largest cells", "cell", "drives", "uW"], rows)]
    lines += ["", "Clock tree", "----------", ""]
    clock_rows = []
    for level, level_data in levels.items():
        buffers = collections.Counter(cell_kind(level_data.cells[name]) for name in sorted(clock_cells[level]))
        low, high = level_data.clock_levels(clock_cells[level])
        clock_rows.append([level, len(clock_cells[level]), ", ".join(f"{kind} {count}" for kind, count
                                                                     in buffers.most_common(4)), f"{low} to {high}"])
    lines += [table(["level", "clock cells", "most used", "cells to a clock pin"], clock_rows), ""]
    report_file = os.path.join(args.out, "power_breakdown.rst")
    with open(report_file, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    print(f"wrote {report_file}")

    for window in WINDOWS:
        verdict.figure(f"power_breakdown_{window}_mw", 1e3 * standard[window])
    for group in ranked:
        verdict.figure(f"power_group_{re.sub(r'[^a-z]+', '_', group.lower()).strip('_')}_mw",
                       1e3 * group_power["full"][group])
    if args.target_mw is not None:
        verdict.check("full-load standard-cell power", 1e3 * full <= args.target_mw,
                      f"{1e3 * full:.3f} mW, target {args.target_mw} mW")


if __name__ == "__main__":
    run("power_breakdown", main)
