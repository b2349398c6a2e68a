#!/usr/bin/env python3
"""Hand-off steps: the read-back slacks of the hand-off constraints against
the sign-off's, the top's view timed as a macro against the flat design, and
the hand-off folder with its manifest."""

import argparse
import csv
import fnmatch
import hashlib
import json
import os
import re
import shutil
import sys
from collections import defaultdict

from verdict import Unreadable, need, run

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def figures(path):
    """FIGURE lines of one session's log."""
    found = {}
    with open(need(path)) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 3 and parts[0] == "FIGURE":
                found[parts[1]] = float(parts[2])
    if not found:
        raise Unreadable(f"{path}: no FIGURE lines")
    return found


def readback(verdict, args):
    """Each read-back session against the sign-off run of its level, which
    must have timed the same layout."""
    with open(need(args.report)) as handle:
        report = json.load(handle)
    signed = {key: value * 1000.0 for key, value in report["figures"].items()}
    layouts = [path for path in report.get("inputs", {}) if path.endswith(f"{args.level}/final.def")]
    if len(layouts) != 1:
        raise Unreadable(f"{args.report}: names no single {args.level}/final.def among its inputs")
    verdict.check(f"{args.level}: the sign-off run timed this layout",
                  report["inputs"][layouts[0]] == sha256(need(args.layout)),
                  f"{args.layout} against {layouts[0]} of {args.report}")
    print(f"{'mode':6s} {'corner':6s} {'check':6s} {'read back':>10s} {'sign-off':>10s} {'difference':>10s}")
    for path in args.logs:
        found = figures(path)
        tags = {re.sub(r"^setup_slack_(\w+)_ps$", r"\1", key) for key in found if key.startswith("setup_slack_")}
        if len(tags) != 1:
            raise Unreadable(f"{path}: no single setup slack")
        tag = tags.pop()
        mode, corner = tag.rsplit("_", 1)
        needed = [f"setup_slack_{tag}_ps", f"hold_slack_{tag}_ps", f"check_setup_findings_{tag}",
                  f"unannotated_loaded_drivers_{tag}"]
        absent = [key for key in needed if key not in found]
        if absent:
            raise Unreadable(f"{path}: no FIGURE {absent[0]}")
        for check in ("setup", "hold"):
            key = f"{check}_slack_{tag}"
            if f"{key}_ns" not in report["figures"]:
                raise Unreadable(f"{args.report}: no figure {key}_ns")
            ours = found[f"{key}_ps"]
            theirs = signed[f"{key}_ns"]
            print(f"{mode:6s} {corner:6s} {check:6s} {ours:10.3f} {theirs:10.3f} {ours - theirs:10.3f}")
            verdict.check(f"{args.level} {mode} {corner} {check} slack as signed off",
                          abs(ours - theirs) <= args.tolerance,
                          f"{ours:.3f} ps read back, {theirs:.3f} ps signed off, limit {args.tolerance} ps")
        findings = int(found[f"check_setup_findings_{tag}"])
        verdict.check(f"{args.level} {mode} {corner} check_setup clean", findings == 0,
                      f"{findings} findings, see {path}" if findings else "")
        unannotated = int(found[f"unannotated_loaded_drivers_{tag}"])
        verdict.check(f"{args.level} {mode} {corner} parasitics on every loaded net", unannotated == 0,
                      f"{unannotated} loaded drivers without parasitics, see {path}" if unannotated else "")


def slacks(path):
    rows = {}
    with open(need(path)) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) < 4:
                raise Unreadable(f"{path}: short line {row}")
            rows[row[0]] = (row[1], *[float(value) for value in row[2:]])
    if not rows:
        raise Unreadable(f"{path}: no ports")
    return rows


def timed(value):
    return abs(value) < 1e20


def view_timing(verdict, args):
    """The view's port slacks against the flat design's, port by port. The
    flat design also gives each slack without the common clock path's
    credit, which a macro can't take, and the check holds the view to those."""
    flat = slacks(args.flat)
    macro = slacks(args.macro)
    if set(flat) != set(macro):
        raise Unreadable(f"{args.flat} and {args.macro} hold other ports: {sorted(set(flat) ^ set(macro))[:3]}")
    groups = defaultdict(list)
    for port in flat:
        groups[(re.sub(r"\[\d+\]$", "", port), flat[port][0])].append(port)
    print(f"{'ports':20s} {'dir':6s} {'bits':>4s} {'flat setup':>10s} {'view setup':>10s} {'off':>6s} "
          f"{'flat hold':>10s} {'view hold':>10s} {'off':>6s} {'credit':>6s}")
    checks = []
    for (name, direction), ports in sorted(groups.items()):
        line = [f"{name:20s} {direction:6s} {len(ports):4d}"]
        worst_credit = 0.0
        for check, column in (("setup", 1), ("hold", 2)):
            off = {port: macro[port][column] - flat[port][column + 2] for port in ports
                   if timed(flat[port][column]) or timed(macro[port][column])}
            credits = [flat[port][column] - flat[port][column + 2] for port in ports if timed(flat[port][column])]
            worst_credit = max([worst_credit] + credits)
            if not off:
                line.append(f"{'-':>10s} {'-':>10s} {'-':>6s}")
                continue
            far = max(off, key=lambda port: abs(off[port]))
            beyond = sum(abs(value) > args.tolerance for value in off.values())
            line.append(f"{min(flat[port][column] for port in ports):10.1f} "
                        f"{min(macro[port][column] for port in ports):10.1f} {off[far]:+6.1f}")
            checks.append((f"{name} {check} slack of the view", beyond == 0,
                           f"{beyond} of {len(off)} ports off by more than {args.tolerance} ps, the most {far}: "
                           f"view {macro[far][column]:.1f} ps, flat {flat[far][column + 2]:.1f} ps"))
        print(" ".join(line) + f" {worst_credit:6.1f}")
    print("off: the view's slack less the flat slack without the common path's credit, at the port furthest off")
    print("credit: the largest common path credit in the flat slacks")
    for label, good, text in checks:
        verdict.check(label, good, text if not good else "")


def collect(verdict, args):
    """Copies every item into the hand-off folder and writes its manifest.
    Any item missing or empty fails it, and nothing is kept then. An item
    that matches an --estimate pattern carries its reason in the manifest."""
    estimates = []
    for entry in args.estimate:
        pattern, equals, reason = entry.partition("=")
        if not equals or not pattern or not reason:
            raise Unreadable(f"{entry}: give PATTERN=REASON")
        estimates.append((pattern, reason))
    items = []
    for entry in args.items:
        target, equals, source = entry.partition("=")
        if not equals:
            raise Unreadable(f"{entry}: give NAME=PATH")
        items.append((target, source))
    missing = []
    for target, source in items:
        try:
            if not source:
                raise Unreadable("no file named")
            need(source)
        except Unreadable as error:
            missing.append(f"{target} ({error})")
    if not verdict.check("every hand-off item is built", not missing, "; ".join(missing)):
        return
    unused = [pattern for pattern, _ in estimates if not any(fnmatch.fnmatch(target, pattern) for target, _ in items)]
    if unused:
        raise Unreadable(f"--estimate {unused[0]} matches no item")
    if not args.commit:
        raise Unreadable("no commit named for the manifest")
    commit = args.commit
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    rows = []
    for target, source in items:
        path = os.path.join(args.out, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        shutil.copyfile(source, path)
        reasons = [reason for pattern, reason in estimates if fnmatch.fnmatch(target, pattern)]
        rows.append((target, os.path.getsize(path), sha256(path), commit, source, "; ".join(reasons)))
    with open(os.path.join(args.out, "manifest.tsv"), "w") as handle:
        handle.write("file\tbytes\tsha256\tcommit\tbuilt as\testimate\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    marked = sum(1 for row in rows if row[-1])
    print(f"{len(rows)} files into {args.out}, built by {commit}, {marked} marked as estimates")


def main(verdict):
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("readback")
    step.add_argument("level")
    step.add_argument("--report", required=True, help="the sign-off's report.json of the level")
    step.add_argument("--layout", required=True, help="the DEF that the hand-off was taken from")
    step.add_argument("--tolerance", type=float, default=1.0)
    step.add_argument("logs", nargs="+")
    step = steps.add_parser("view-timing")
    step.add_argument("--flat", required=True)
    step.add_argument("--macro", required=True)
    step.add_argument("--tolerance", type=float, default=5.0)
    step = steps.add_parser("collect")
    step.add_argument("--out", required=True)
    step.add_argument("--commit", required=True, help="the checkout that built the items")
    step.add_argument("--estimate", action="append", default=[],
                      help="PATTERN=REASON: items whose figures rest on an estimate, by name")
    step.add_argument("items", nargs="+", help="NAME=PATH, NAME relative to the folder")
    args = parser.parse_args()
    {"readback": readback, "view-timing": view_timing, "collect": collect}[args.step](verdict, args)


if __name__ == "__main__":
    run(" ".join(["handoff"] + [word for word in sys.argv[1:3] if not word.startswith("-")]), main)
