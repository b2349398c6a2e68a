#!/usr/bin/env python3
"""Full-load power of a speed grade against the 1.0 GHz grade scaled to the grade's clock."""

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
from power_breakdown import (PHYSICAL, THRESHOLDS, activity_period_ns, grade_period_ns, milliwatts,  # noqa: E402
                             name_group, read_clock_pins, read_table, session_period_ns, split_name, table)

SUM_TOLERANCE = 0.001
# per cell, between the breakdown's table and this script's session
MATCH_TOLERANCE = 1e-6
SIDES = ("base", "grade")
FUNCTION_ROWS = 12
FLAT_FILES = {"PARTITION_NETLIST": "mceq_carrier.v", "TOP_NETLIST": "mceq_top.v",
              "PARTITION_SPEF": "mceq_carrier.spef", "TOP_SPEF": "mceq_top.spef"}
REPAIR_BUFFERS = re.compile(r"(rebuffer|even|load_slew|split|wire|max_length)\d+")
PORT_BUFFERS = re.compile(r"(input|output)\d+")
# the grade's LMS decision row, read a cycle ahead, and its clock gate
READ_AHEAD = re.compile(r"u_lms/(decision_ahead\[\d+\]\S*|u_ahead_gate/\S+)")

CLASSES = ("register clock pins", "rest of the registers", "clock buffers", "clock gates", "repair buffers",
           "hold buffers", "port buffers") + tuple(f"combinational, {vt}" for vt in THRESHOLDS.values())
LEAKAGE = tuple(f"leakage, {vt}" for vt in THRESHOLDS.values())
COLUMNS = {"registers": ("register clock pins", "rest of the registers"),
           "combinational": tuple(f"combinational, {vt}" for vt in THRESHOLDS.values()),
           "buffers": ("repair buffers", "hold buffers", "port buffers"),
           "clock": ("clock buffers", "clock gates"),
           "leakage": LEAKAGE}
ITEMS = ("LMS read-ahead register", "clock buffers and gates", "repair, hold and port buffers", "decision feedback",
         "LMS engine", "butterfly", "canceller", "rest of the partition", "top")


class Cell:
    __slots__ = ("level", "name", "master", "vt", "unit", "kind", "internal", "switching", "leakage", "clock_pin",
                 "twin")

    @property
    def dynamic(self):
        return self.internal + self.switching


def threshold(master):
    found = re.search(r"_ASAP7_75t_(\w+)$", master)
    if not found or found.group(1) not in THRESHOLDS:
        raise Unreadable(f"{master}: no threshold class")
    return THRESHOLDS[found.group(1)]


def kind_of(name, master, clock, sequential, vt):
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    if master.startswith("ICG"):
        return "clock gates"
    if clock:
        return "clock buffers"
    if sequential:
        return "registers"
    if REPAIR_BUFFERS.fullmatch(name):
        return "repair buffers"
    if PORT_BUFFERS.fullmatch(name):
        return "port buffers"
    return f"combinational, {vt}"


def item_of(cell):
    """Where a cell's power counts in the attribution, each cell in one place."""
    if cell.level == "partition" and READ_AHEAD.fullmatch(cell.name):
        return "LMS read-ahead register"
    if cell.kind in COLUMNS["clock"]:
        return "clock buffers and gates"
    if cell.kind in COLUMNS["buffers"]:
        return "repair, hold and port buffers"
    if cell.level == "top":
        return "top"
    return cell.unit if cell.unit in ITEMS else "rest of the partition"


def session(args, side, grade, flat, activity, out):
    """The threshold session of one grade: every cell's power as built and on LVT twins."""
    table_file = os.path.join(out, f"{side}_threshold.tsv")
    report = os.path.join(out, f"{side}_power.json")
    log_file = os.path.join(out, f"{side}_session.log")
    for stale in (table_file, report, report + ".lvt"):
        if os.path.exists(stale):
            os.remove(stale)
    environment = dict(os.environ, GRADE=grade, SAIF=need(os.path.join(activity, "full.saif")),
                       PINS=need(os.path.join(activity, "full_pins.tcl")), POWER=report, INSTANCES=table_file,
                       CLOCKS="propagated")
    for key, name in FLAT_FILES.items():
        environment[key] = need(os.path.join(flat, name))
    print(f"power of every cell, as built and on LVT twins, {grade or '1.0 GHz'}: log {log_file}")
    with open(log_file, "w") as log:
        result = subprocess.run(shlex.split(args.pnr) + ["scripts/power_threshold.tcl"], env=environment, cwd=ROOT,
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Unreadable(f"the threshold session of {grade or 'the 1.0 GHz grade'} failed, log {log_file}")
    with open(log_file) as handle:
        lacking = re.findall(r"^SLVT masters without an LVT twin: (\d+)(.*)$", handle.read(), re.M)
    if len(lacking) != 1:
        raise Unreadable(f"{log_file}: no count of SLVT masters without a twin")
    return table_file, int(lacking[0][0]), lacking[0][1].strip(), session_period_ns(log_file)


def read_threshold(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "internal", "switching", "leakage", "twin", "twin_internal",
                      "twin_switching", "twin_leakage"]:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                raise Unreadable(f"{path}:{number}: unreadable line")
            try:
                power = [float(value) for value in fields[2:5] + fields[6:9]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable power") from None
            if fields[1].startswith(PHYSICAL) and not any(power):
                continue
            rows[fields[0]] = (fields[1], fields[5], power)
    if not rows:
        raise Unreadable(f"{path}: no cells")
    return rows


def read_units(path):
    units = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or line.startswith("level\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("partition", "top"):
                raise Unreadable(f"{path}:{number}: unreadable line")
            units[(fields[0], fields[1])] = fields[2]
    return units


def standard_power(path):
    with open(need(path)) as handle:
        report = json.load(handle)
    try:
        return report["Total"]["total"] - report["Macro"]["total"]
    except (KeyError, TypeError):
        raise Unreadable(f"{path}: no Total or Macro power") from None


def load(verdict, label, breakdown, threshold_file, lacking):
    """Every standard cell of one grade with its unit, kind and power, as
    built and on LVT twins."""
    built = read_table(os.path.join(breakdown, "full_cells.tsv"))
    pins = read_clock_pins(os.path.join(breakdown, "full_cells.tsv.clock_pins"))
    units = read_units(os.path.join(breakdown, "units.tsv"))
    twins = read_threshold(threshold_file)

    # the breakdown must come from the same layouts and activity as the session
    missing = set(built) ^ set(twins)
    deviation = sum(abs(sum(row[3:6]) - sum(twins[name][2][:3])) for name, row in built.items() if name in twins)
    total = sum(sum(row[3:6]) for row in built.values())
    verdict.check(f"{label}: breakdown and threshold session agree",
                  not missing and deviation <= MATCH_TOLERANCE * total,
                  f"{len(missing)} cells in only one of them, {1e6 * deviation:.3f} uW apart cell by cell")
    verdict.check(f"{label}: every SLVT cell on an LVT twin", lacking[0] == 0,
                  f"{lacking[0]} masters without one {lacking[1]}".rstrip())

    cells = []
    unknown = []
    for instance, (master, clock, sequential, internal, switching, leakage) in built.items():
        if master.startswith("fakeram"):
            continue
        copy, name = split_name(instance)
        cell = Cell()
        cell.level = "top" if copy is None else "partition"
        cell.name = name
        cell.master = master
        cell.vt = threshold(master)
        cell.unit = units.get((cell.level, name))
        if cell.unit is None:
            unknown.append(instance)
        cell.kind = kind_of(name, master, clock, sequential, cell.vt)
        cell.internal = internal
        cell.switching = switching
        cell.leakage = leakage
        cell.clock_pin = pins.get(instance, 0.0) if sequential else 0.0
        if sequential and instance not in pins:
            raise Unreadable(f"{instance}: a register without its clock-pin power")
        cell.twin = tuple(twins[instance][2][3:]) if instance in twins else (internal, switching, leakage)
        cells.append(cell)
    verdict.check(f"{label}: every cell in a unit", not unknown,
                  f"{len(unknown)} without one{(', first ' + unknown[0]) if unknown else ''}")
    return cells


def classes_of(cell):
    """(class, power) of a cell as built, dynamic first, then leakage."""
    if cell.kind == "registers":
        parts = [("register clock pins", cell.clock_pin), ("rest of the registers", cell.dynamic - cell.clock_pin)]
    else:
        parts = [(cell.kind, cell.dynamic)]
    return parts + [(f"leakage, {cell.vt}", cell.leakage)]


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr", required=True, help="the layout tool's command line, from tools/tools.mk")
    parser.add_argument("--grade", default="sg2")
    parser.add_argument("--base-flat", default="build/scripts/flat", help="the 1.0 GHz grade's flat netlists and parasitics")
    parser.add_argument("--base-activity", default="build/scripts/idle_power")
    parser.add_argument("--base-breakdown", default="build/scripts/power_breakdown")
    parser.add_argument("--grade-flat")
    parser.add_argument("--grade-activity")
    parser.add_argument("--grade-breakdown")
    parser.add_argument("--note", default="", help="what made the inputs, for the report")
    parser.add_argument("--out")
    args = parser.parse_args()
    suffix = f"_{args.grade}"
    for key, value in (("grade_flat", f"build/scripts{suffix}/flat"), ("grade_activity", f"build/scripts{suffix}/idle_power"),
                       ("grade_breakdown", f"build/scripts{suffix}/power_breakdown"),
                       ("out", f"build/scripts{suffix}/power_compare")):
        if getattr(args, key) is None:
            setattr(args, key, value)
    for key in ("base_flat", "base_activity", "base_breakdown", "grade_flat", "grade_activity", "grade_breakdown", "out"):
        setattr(args, key, os.path.abspath(getattr(args, key)))
    os.makedirs(args.out, exist_ok=True)
    grades = {"base": "", "grade": args.grade}
    labels = {"base": "1.0 GHz grade", "grade": f"grade {args.grade}"}
    folders = {"base": (args.base_flat, args.base_activity, args.base_breakdown),
               "grade": (args.grade_flat, args.grade_activity, args.grade_breakdown)}

    # each grade's cells, as built and on LVT twins
    periods = {}
    cells = {}
    standard = {}
    idle = {}
    for side in SIDES:
        flat, activity, breakdown = folders[side]
        periods[side] = grade_period_ns(grades[side])
        threshold_file, lacking, names, session_period = session(args, side, grades[side], flat, activity, args.out)
        simulated = activity_period_ns(activity, "full")
        verdict.check(f"{labels[side]}: activity and session at the grade's clock",
                      abs(session_period - periods[side]) < 1e-6 and abs(simulated - periods[side]) < 1e-6,
                      f"core_clk {session_period:g} ns in the session and {simulated:g} ns in the simulation, "
                      f"{periods[side]:g} ns in the design file")
        cells[side] = load(verdict, labels[side], breakdown, threshold_file, (lacking, names))
        standard[side] = standard_power(os.path.join(breakdown, "full_power.json"))
        idle[side] = standard_power(os.path.join(breakdown, "idle_power.json"))
    scale = {"base": periods["base"] / periods["grade"], "grade": 1.0}

    # classes and units, as built
    by_class = {side: collections.Counter() for side in SIDES}
    scaled_class = collections.Counter()
    class_count = {side: collections.Counter() for side in SIDES}
    by_unit = {side: collections.Counter() for side in SIDES}
    scaled_unit = collections.Counter()
    unit_count = {side: collections.Counter() for side in SIDES}
    unit_class = {side: collections.Counter() for side in SIDES}
    for side in SIDES:
        for cell in cells[side]:
            unit = (cell.level, cell.unit)
            unit_count[side][unit] += 1
            class_count[side][cell.kind if cell.kind != "registers" else "register clock pins"] += 1
            class_count[side][f"leakage, {cell.vt}"] += 1
            for name, value in classes_of(cell):
                factor = 1.0 if name.startswith("leakage") else scale[side]
                by_class[side][name] += value
                by_unit[side][unit] += value
                column = next(key for key, members in COLUMNS.items() if name in members)
                unit_class[side][(unit, column)] += value * factor
                if side == "base":
                    scaled_class[name] += value * factor
                    scaled_unit[unit] += value * factor
        class_count[side]["rest of the registers"] = class_count[side]["register clock pins"]
    total = {side: sum(by_class[side].values()) for side in SIDES}
    scaled_total = sum(scaled_class.values())
    difference = total["grade"] - scaled_total
    for side in SIDES:
        error = abs(total[side] - standard[side]) / standard[side]
        verdict.check(f"{labels[side]}: classes add up", error <= SUM_TOLERANCE,
                      f"{milliwatts(total[side])} mW, the power report {milliwatts(standard[side])} mW "
                      f"({100 * error:.3f}%)")

    # attribution, each cell in one item, with its SLVT premium (as built
    # less on LVT twins) beside
    premium = {side: collections.Counter() for side in SIDES}
    items = {side: collections.Counter() for side in SIDES}
    item_premium = {side: collections.Counter() for side in SIDES}
    for side in SIDES:
        for cell in cells[side]:
            item = item_of(cell)
            internal, switching, leakage = cell.twin
            parts = {"internal": (cell.internal - internal) * scale[side],
                     "switching": (cell.switching - switching) * scale[side], "leakage": cell.leakage - leakage}
            premium[side].update(parts)
            items[side][item] += cell.dynamic * scale[side] + cell.leakage
            item_premium[side][item] += sum(parts.values())
    read_ahead = {side: [cell for cell in cells[side] if item_of(cell) == "LMS read-ahead register"] for side in SIDES}
    verdict.check(f"{labels['grade']}: LMS read-ahead register found",
                  bool(read_ahead["grade"]) and not read_ahead["base"],
                  f"{len(read_ahead['grade'])} cells in the grade, {len(read_ahead['base'])} in the 1.0 GHz grade")

    # the partition's logic by function, without size and threshold
    functions = {side: collections.Counter() for side in SIDES}
    function_count = {side: collections.Counter() for side in SIDES}
    for side in SIDES:
        for cell in cells[side]:
            if cell.level == "partition" and cell.kind.startswith("combinational"):
                function = re.sub(r"x\d\w*$", "", re.sub(r"_ASAP7_75t_\w+$", "", cell.master))
                functions[side][(cell.unit, function)] += cell.dynamic * scale[side] + cell.leakage
                function_count[side][(cell.unit, function)] += 1

    # LMS registers that only one grade has
    lms_registers = {side: collections.Counter() for side in SIDES}
    lms_bits = {side: collections.Counter() for side in SIDES}
    for side in SIDES:
        for cell in cells[side]:
            if cell.unit == "LMS engine" and cell.kind == "registers":
                group = name_group(cell.name)
                lms_registers[side][group] += cell.dynamic * scale[side] + cell.leakage
                lms_bits[side][group] += 1

    # report
    def mw(value):
        return milliwatts(value)

    def signed(value):
        return f"{1e3 * value:+.3f}"

    power_heading = ["1.0 GHz", "scaled", args.grade, "difference"]
    class_rows = []
    for name in CLASSES + LEAKAGE:
        class_rows.append([name, class_count["base"][name], class_count["grade"][name], mw(by_class["base"][name]),
                           mw(scaled_class[name]), mw(by_class["grade"][name]),
                           signed(by_class["grade"][name] - scaled_class[name])])
    class_rows.append(["standard cells", len(cells["base"]), len(cells["grade"]), mw(total["base"]), mw(scaled_total),
                       mw(total["grade"]), signed(difference)])
    unit_rows = []
    order = sorted(set(by_unit["base"]) | set(by_unit["grade"]), key=lambda unit: (unit[0] != "partition",
                                                                                  -by_unit["grade"][unit]))
    for unit in order:
        level, name = unit
        unit_rows.append([f"{name} ({'four partitions' if level == 'partition' else 'top'})",
                          unit_count["base"][unit], unit_count["grade"][unit], mw(by_unit["base"][unit]),
                          mw(scaled_unit[unit]), mw(by_unit["grade"][unit]),
                          signed(by_unit["grade"][unit] - scaled_unit[unit])])
    matrix_rows = []
    for unit in order:
        values = [unit_class["grade"][(unit, column)] - unit_class["base"][(unit, column)] for column in COLUMNS]
        matrix_rows.append([f"{unit[1]} ({'partitions' if unit[0] == 'partition' else 'top'})"]
                           + [signed(value) for value in values] + [signed(sum(values))])
    column_totals = [sum(unit_class["grade"][(unit, column)] - unit_class["base"][(unit, column)] for unit in order)
                     for column in COLUMNS]
    matrix_rows.append(["all units"] + [signed(value) for value in column_totals] + [signed(sum(column_totals))])

    attribution_rows = []
    for item in ITEMS:
        change = items["grade"][item] - items["base"][item]
        slvt = item_premium["grade"][item] - item_premium["base"][item]
        attribution_rows.append([item, mw(items["base"][item]), mw(items["grade"][item]), signed(change),
                                 signed(slvt), signed(change - slvt)])
    premium_change = sum(premium["grade"].values()) - sum(premium["base"].values())
    attribution_rows.append(["standard cells", mw(scaled_total), mw(total["grade"]), signed(difference),
                             signed(premium_change), signed(difference - premium_change)])
    premium_rows = [[part, mw(premium["base"][part]), mw(premium["grade"][part]),
                     signed(premium["grade"][part] - premium["base"][part])]
                    for part in ("internal", "switching", "leakage")]
    premium_rows.append(["all", mw(sum(premium["base"].values())), mw(sum(premium["grade"].values())),
                         signed(premium_change)])

    lms_rows = []
    for group in sorted(set(lms_registers["base"]) ^ set(lms_registers["grade"]),
                        key=lambda group: -(lms_registers["grade"][group] + lms_registers["base"][group])):
        side = "grade" if group in lms_registers["grade"] else "base"
        lms_rows.append([group, "grade" if side == "grade" else "1.0 GHz", lms_bits[side][group],
                         signed(lms_registers[side][group] * (1 if side == "grade" else -1))])
    read_ahead_power = sum(cell.dynamic + cell.leakage for cell in read_ahead["grade"])
    function_rows = []
    for key in sorted(set(functions["base"]) | set(functions["grade"]),
                      key=lambda key: -abs(functions["grade"][key] - functions["base"][key]))[:FUNCTION_ROWS]:
        function_rows.append([key[0], key[1], function_count["base"][key], function_count["grade"][key],
                              mw(functions["base"][key]), mw(functions["grade"][key]),
                              signed(functions["grade"][key] - functions["base"][key])])

    shares = {side: sum(1 for cell in cells[side] if cell.vt == "SLVT") / len(cells[side]) for side in SIDES}
    idle_rows = [[labels[side], mw(standard[side]), mw(idle[side]), f"{100 * idle[side] / standard[side]:.1f}%"]
                 for side in SIDES]

    lines = [
        "Power of the grade against the 1.0 GHz grade",
        "============================================",
        "",
        "Generated by scripts/power_compare.py; do not edit. Full-load standard-cell power at TT, SRAMs left",
        "out, from each grade's power breakdown and a session on the same flat netlists and activity that",
        "puts every SLVT cell on its LVT twin. Both grades run the workload's vectors cycle for cycle, so the",
        "1.0 GHz grade is scaled to the grade's clock with its internal and switching power times",
        f"{periods['base']:g} / {periods['grade']:g} ({scale['base']:.4f}) and its leakage as it stands. Power is in mW, "
        "and partition units count all four copies.",
        "",
        f"1.0 GHz grade: {args.base_breakdown}",
        "",
        f"Grade {args.grade}: {args.grade_breakdown}" + (f" ({args.note})" if args.note else ""),
        "",
        "By class",
        "--------",
        "",
        table(["class", "cells, 1.0 GHz", f"cells, {args.grade}"] + power_heading, class_rows),
        "",
        f"SLVT share of the standard cells: {100 * shares['base']:.1f}% in the 1.0 GHz grade, "
        f"{100 * shares['grade']:.1f}% in the grade.",
        "",
        "By unit",
        "-------",
        "",
        table(["unit", "cells, 1.0 GHz", f"cells, {args.grade}"] + power_heading, unit_rows),
        "",
        "Difference by unit and class",
        "----------------------------",
        "",
        table(["unit"] + list(COLUMNS) + ["all"], matrix_rows),
        "",
        "Attribution",
        "-----------",
        "",
        "Each cell counts in the first item that takes it, so a unit's row holds its registers and",
        "logic. The SLVT premium is a grade's power as built less its power with every SLVT cell on its",
        "LVT twin, in the same layout with the same parasitics and activity, and without timing. The",
        "premium of an item also holds what the twins change in the cells that drive them or that they drive.",
        "",
        table(["item", "scaled", args.grade, "difference", "SLVT premium", "rest"], attribution_rows),
        "",
        table(["SLVT premium", "scaled", args.grade, "difference"], premium_rows),
        "",
        f"The read-ahead register of the grade's LMS engine ({len(read_ahead['grade'])} cells, flops and gate)"
        f" draws {mw(read_ahead_power)} mW as built.",
        "",
        "Largest changes in the partition's logic",
        "----------------------------------------",
        "",
        "Combinational cells by unit and function, without size and threshold, power as in the attribution.",
        "",
        table(["unit", "function", "cells, 1.0 GHz", f"cells, {args.grade}", "scaled", args.grade, "difference"],
              function_rows),
        "",
        "LMS registers of one grade only",
        "-------------------------------",
        "",
        table(["register", "grade", "bits", "difference"], lms_rows) if lms_rows else "none",
        "",
        "Idle against full load",
        "----------------------",
        "",
        table(["grade", "full", "idle", "idle of full"], idle_rows),
        "",
    ]
    report_file = os.path.join(args.out, "power_compare.rst")
    with open(report_file, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    print(f"wrote {report_file}")

    verdict.figure("power_compare_base_mw", 1e3 * total["base"])
    verdict.figure("power_compare_base_scaled_mw", 1e3 * scaled_total)
    verdict.figure("power_compare_grade_mw", 1e3 * total["grade"])
    verdict.figure("power_compare_difference_mw", 1e3 * difference)
    verdict.figure("power_compare_slvt_premium_difference_mw", 1e3 * premium_change)
    verdict.figure("power_compare_read_ahead_mw", 1e3 * read_ahead_power)
    verdict.figure("power_compare_grade_idle_pct", 100 * idle["grade"] / standard["grade"], 1)


if __name__ == "__main__":
    run("power_compare", main)
