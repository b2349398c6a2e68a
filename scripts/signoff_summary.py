#!/usr/bin/env python3
"""Summary of a make signoff run, with each step's result and figures.

A step that failed counts as a listed miss, not as a failure, only where
scripts/listed_misses.toml lists it for the grade and its log shows that the
step ran to its own verdict, that every failed check is listed, and that
each listed figure is at most its accepted value. The last line counts
passed steps, listed misses and failures; make signoff passes only with
0 failed."""

import argparse
import os
import re
import tomllib


def read_misses(path, grade):
    """The listed misses of the grade, by step and check label."""
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("miss", [])
    misses = {}
    for entry in entries:
        for key in ("grade", "step", "check", "figure", "accepted", "reason"):
            if key not in entry:
                raise SystemExit(f"signoff_summary: {path}: a listed miss has no {key}")
        if entry["grade"] == grade:
            misses.setdefault(entry["step"], {})[entry["check"]] = entry
    return misses


def judge_miss(step, text, listed):
    """Why the failed step is not a listed miss, or None if it is one, and
    the lines that describe the miss."""
    verdicts = re.findall(rf"^(PASS|FAIL) {re.escape(step)}(?:: (.*))?$", text, re.M)
    if not verdicts:
        return "the log ends without the step's own verdict", []
    outcome, detail = verdicts[-1]
    stated = re.fullmatch(r"(\d+) misses \(.*\)", detail or "")
    if outcome != "FAIL" or not stated:
        return f"the step's own verdict is '{outcome} {step}: {detail}', not a count of failed checks", []
    failed = re.findall(r"^FAIL  (.*)$", text, re.M)
    if len(failed) != int(stated.group(1)):
        return f"the step counts {stated.group(1)} failed checks and its log shows {len(failed)}", []
    lines = []
    for line in failed:
        check = next((label for label in listed if line == label or line.startswith(f"{label}: ")), None)
        if check is None:
            return f"the failed check '{line}' is not listed", []
        entry = listed[check]
        figures = re.findall(rf"^FIGURE {re.escape(entry['figure'])} (\S+)$", text, re.M)
        if not figures:
            return f"the log has no figure {entry['figure']} for the listed check '{check}'", []
        try:
            figure = float(figures[-1])
        except ValueError:
            return f"the figure {entry['figure']} reads '{figures[-1]}', not a number", []
        if figure > entry["accepted"]:
            return f"{entry['figure']} is {figures[-1]}, above the listed miss's accepted {entry['accepted']}", []
        lines.append(f"listed miss: {check}, {entry['figure']} {figures[-1]}, accepted up to {entry['accepted']}: "
                     f"{entry['reason']}")
    return None, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", help="the grade's reports folder")
    parser.add_argument("steps", nargs="+", help="the steps in the order to list them")
    parser.add_argument("--grade", default="", help="GRADE as make gets it, empty for the 1.0 GHz grade")
    parser.add_argument("--misses", default=os.path.join(os.path.dirname(__file__), "listed_misses.toml"),
                        help="the listed misses")
    args = parser.parse_args()
    misses = read_misses(args.misses, args.grade)
    passed = failed = listed = 0
    print("Corvina-MCEQ sign-off")
    print()
    for step in args.steps:
        result_file = os.path.join(args.reports, f"{step}.result")
        log_file = os.path.join(args.reports, f"{step}.log")
        if os.path.exists(result_file):
            with open(result_file) as handle:
                result = handle.read().strip()
        else:
            result = f"FAIL  {step}: no result, so its inputs could not be made"
        text = None
        if os.path.exists(log_file):
            with open(log_file, errors="replace") as handle:
                text = handle.read()
        extra = []
        if result.startswith("PASS"):
            passed += 1
        elif step in misses and text is not None and result.startswith(f"FAIL  {step}: exit 1,"):
            why, extra = judge_miss(step, text, misses[step])
            if why is None:
                listed += 1
                result = "MISS" + result[4:]
            else:
                failed += 1
                extra = [f"not a listed miss: {why}"]
        else:
            failed += 1
        print(result)
        for line in extra:
            print(f"      {line}")
        if text is not None:
            for line in re.findall(r"^(?:FIGURE .*|FAIL  .*|note: .*)$", text, re.M):
                print(f"      {line}")
            verdict = re.findall(r"^SIGNOFF \w+.*$", text, re.M)
            if verdict:
                print(f"      {verdict[-1]}")
    print()
    print(f"signoff: {passed} passed, {listed} listed {'miss' if listed == 1 else 'misses'}, {failed} failed")


if __name__ == "__main__":
    main()
