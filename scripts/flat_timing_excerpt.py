#!/usr/bin/env python3
"""Hand-off excerpt of the flat timing: worst slack, TNS and five worst paths."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verdict import Unreadable, need, run  # noqa: E402

RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
CHECKS = {"SS": ["setup", "hold"], "FF": ["hold"]}


def read_runs(folder):
    summaries, paths, crossings = {}, {}, {}
    for mode, corner in RUNS:
        path = need(os.path.join(folder, f"flat_timing_{mode}_{corner.lower()}.tsv"))
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "summary" and len(fields) == 6:
                    summaries[(mode, corner, fields[3])] = (float(fields[4]), float(fields[5]))
                elif fields[0] == "path" and len(fields) == 10:
                    paths.setdefault((mode, corner, fields[3]), []).append(
                        (int(fields[4]), float(fields[5]), fields[6], fields[7], fields[8], fields[9]))
                elif fields[0] == "crossing" and len(fields) == 10:
                    crossings[(mode, corner, fields[3])] = (float(fields[5]), fields[6], fields[7], fields[8], fields[9])
                else:
                    raise Unreadable(f"{path}:{number}: unparsed line")
        for check in CHECKS[corner]:
            if (mode, corner, check) not in summaries:
                raise Unreadable(f"{path}: no {check} summary")
            if len(paths.get((mode, corner, check), [])) != 5:
                raise Unreadable(f"{path}: not five {check} paths")
            if (mode, corner, check) not in crossings:
                raise Unreadable(f"{path}: no worst {check} path across a partition's boundary")
    return summaries, paths, crossings


def crossing(start_side, end_side):
    """Marks a path between a partition and the top or its ports."""
    sides = {start_side, end_side}
    if len(sides) == 1 or not any(side.startswith("u_carrier") for side in sides):
        return ""
    return f"{start_side} to {end_side}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="where flat_timing.tcl wrote its path lists")
    parser.add_argument("output")
    parser.add_argument("--note", required=True, help="which make signoff run and commit wrote it")
    args = parser.parse_args()

    summaries, paths, crossings = read_runs(args.folder)
    lines = ["Flat timing excerpt", "===================", "",
             f"Written by scripts/flat_timing_excerpt.py during {args.note}, from the path lists that",
             "scripts/flat_timing.tcl took on the flat routed design of both levels (every partition copy",
             "with its own parasitics, the top's constraints of each mode); do not edit. Slack and TNS in ps.",
             "A crossing names the partition copy and the top, port or other copy at the path's two ends.",
             "The row 'boundary' is the worst path through a partition's pins, wherever it ranks.", ""]
    rows = [(mode, corner, check, f"{wns:+.1f}", f"{tns:.1f}")
            for (mode, corner, check), (wns, tns) in summaries.items()]
    lines += table(("mode", "corner", "check", "worst slack", "TNS"), rows)
    for (mode, corner, check), found in paths.items():
        title = f"{mode}, {corner}, {check}"
        lines += ["", title, "-" * len(title), ""]
        rows = [(rank, f"{slack:+.1f}", f"``{start}``", f"``{end}``", crossing(start_side, end_side) or "-")
                for rank, slack, start, start_side, end, end_side in sorted(found)]
        slack, start, start_side, end, end_side = crossings[(mode, corner, check)]
        rows.append(("boundary", f"{slack:+.1f}", f"``{start}``", f"``{end}``",
                     crossing(start_side, end_side) or "-"))
        lines += table(("rank", "slack", "startpoint", "endpoint", "crossing"), rows)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    verdict.check("flat timing excerpt", True, f"{len(summaries)} checks, written to {args.output}")


if __name__ == "__main__":
    run("flat_timing_excerpt", main)
