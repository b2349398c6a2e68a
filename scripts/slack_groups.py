#!/usr/bin/env python3
"""Setup endpoints near the clock, grouped by the kind of path that ends there"""

import argparse
import re
import sys

ROW = re.compile(r"^(\S+) \((\S+)\)\s+(\S+) \((\S+)\)\s+(-?\d+\.\d+)$")
SKIPPED = (
    re.compile(r"^$"),
    re.compile(r"^Startpoint\s+Endpoint\s+Slack$"),
    re.compile(r"^-+$"),
)

# groups in the order of the table
GROUPS = ("DFE loop", "decision memory into LMS", "top own", "boundary", "other")


class Unreadable(Exception):
    pass


def read_endpoints(path):
    """{endpoint: (startpoint, slack)} of one summary report, worst path each."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    endpoints = {}
    for number, line in enumerate(lines, 1):
        if any(pattern.match(line) for pattern in SKIPPED):
            continue
        match = ROW.match(line)
        if not match:
            raise Unreadable(f"{path} line {number} unparsed: {line!r}")
        start, _, end, _, slack = match.groups()
        # An endpoint of two path groups (a clock and an asynchronous input)
        # is listed once for each, and its worst path counts.
        if end not in endpoints or float(slack) < endpoints[end][1]:
            endpoints[end] = (start, float(slack))
    if not endpoints:
        raise Unreadable(f"{path}: no endpoint listed")
    return endpoints


def unit(pin):
    """The partition copy and unit of a pin ('top' or 'port' outside them)."""
    if "/" not in pin:
        return None, "port"
    parts = pin.split("/")
    if not re.fullmatch(r"u_carrier\d", parts[0]):
        return None, "top"
    # the partition's own port registers sit outside its units
    return parts[0], parts[1] if len(parts) > 2 and parts[1].startswith("u_") else "mceq_carrier"


def group_of(start, end):
    """The group of a path and its kind, as start unit to end unit."""
    start_copy, start_unit = unit(start)
    end_copy, end_unit = unit(end)
    kind = f"{start_unit} to {end_unit}"
    if start_copy is None and end_copy is None:
        return "top own", kind
    if start_copy != end_copy:
        return "boundary", kind
    if end_unit == "u_dfe":
        return "DFE loop", kind
    if start_unit == "u_decision_ram" and end_unit == "u_lms":
        return "decision memory into LMS", kind
    return "other", kind


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="endpoint list at the reference period")
    parser.add_argument("grade", help="endpoint list at the new period")
    parser.add_argument("--threshold", type=float, default=100.0,
                        help="slack at the reference period under which an endpoint counts (ps)")
    parser.add_argument("--reference-name", default="1.0 ns")
    parser.add_argument("--grade-name", default="0.9 ns")
    parser.add_argument("--list", action="store_true", help="print every endpoint with its group")
    args = parser.parse_args()

    try:
        reference = read_endpoints(args.reference)
        grade = read_endpoints(args.grade)
    except Unreadable as error:
        print(f"FAIL  endpoint lists: {error}")
        return 1

    near = {end: value for end, value in reference.items() if value[1] < args.threshold}
    if not near:
        print(f"FAIL  endpoint lists: no endpoint under {args.threshold:+.1f} ps at {args.reference_name}")
        return 1
    # The new period takes slack away, so an endpoint missing from the new
    # list means the two lists come from different designs or limits.
    grade_limit = max(slack for _, slack in grade.values())
    members = {name: {} for name in GROUPS}
    for end, (start, slack) in near.items():
        if end in grade:
            new_slack = grade[end][1]
        elif slack < grade_limit:
            print(f"FAIL  endpoint lists: {end} ({slack:+.1f} ps at {args.reference_name}) is missing "
                  f"at {args.grade_name}, whose list reaches {grade_limit:+.1f} ps")
            return 1
        else:
            new_slack = None
        name, kind = group_of(start, end)
        members[name].setdefault(kind, []).append((slack, new_slack, start, end))

    def slack_text(value):
        return "-" if value is None else f"{value:+.1f}"

    def row(name, kind, paths):
        paths = sorted(paths, key=lambda path: path[0])
        new_values = [path[1] for path in paths if path[1] is not None]
        return (name, kind, str(len(paths)), slack_text(paths[0][0]),
                slack_text(min(new_values)) if new_values else "-",
                f"``{paths[0][2]}``", f"``{paths[0][3]}``")

    # each group, then its kinds of path, worst first; every row names its
    # group, since a table row with an empty first cell continues the last
    rows = []
    for name in GROUPS:
        kinds = members[name]
        if not kinds:
            rows.append((name, "", "0", "-", "-", "", ""))
            continue
        rows.append(row(name, "all", [path for paths in kinds.values() for path in paths]))
        for kind in sorted(kinds, key=lambda kind: min(kinds[kind])[0]):
            rows.append(row(name, kind, kinds[kind]))

    heads = ("group", "start to end", "endpoints", args.reference_name, args.grade_name,
             "worst startpoint", "worst endpoint")
    widths = [max(len(cells[column]) for cells in rows + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    for cells in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print(rule)
    failing = sum(1 for _, slack in grade.values() if slack < 0)
    print(f"{len(near)} endpoints under {args.threshold:+.1f} ps at {args.reference_name}, "
          f"{failing} endpoints under 0 at {args.grade_name}")

    if args.list:
        print()
        for name in GROUPS:
            for kind, paths in members[name].items():
                for slack, new_slack, start, end in sorted(paths):
                    print(f"{name}\t{kind}\t{slack_text(slack)}\t{slack_text(new_slack)}\t{start}\t{end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
