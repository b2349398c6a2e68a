#!/usr/bin/env python3
"""Summary of a make signoff run, with each step's result and figures.

A step that failed counts as a listed miss, not as a failure, only where
signoff/pending lists it for the grade and its log shows that the step ran to
its own verdict, that every failed check is listed, that each check's
target is the listed target and that its figure is at most the listed one. The
last line counts passed steps, listed misses and failures; make signoff
passes only with 0 failed."""

import argparse
import os
import re

# GRADE as make gets it, and the grade's name in a pending row
GRADE_NAMES = {"": "1.0 GHz grade", "sg2": "speed grade 2", "w": "outline W"}

# A pending row whose key is a step of the summary lists a miss of that step:
#   STEP  GRADE NAME, RELEASES: CHECK FIGURE UNIT against ...target of TARGET UNIT, CAUSE
ROW_FORM = re.compile(r"(?P<grade>[^,:]+), (?P<scope>[^:]+): (?P<check>.+?) (?P<figure>\d+(?:\.\d+)?) (?P<unit>\S+) "
                      r"against (?:.*? )?target of (?P<target>\d+(?:\.\d+)?) (?P=unit), (?P<cause>.+)")


def read_misses(path, grade, steps):
    """The grade's listed misses from the pending list, by step and check
    label. Rows whose keys hold a colon are the sign-off command's, and rows
    whose keys are no step of this summary are left alone too."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"signoff_summary: the pending list can't be read: {error}")
    misses = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        row = re.fullmatch(r"(\S+)\s+(\S.*)", line)
        if row is None:
            raise SystemExit(f"signoff_summary: {path}:{number}: a row without a reason: '{line}'")
        key, reason = row.groups()
        if ":" in key or key not in steps:
            continue
        entry = ROW_FORM.fullmatch(reason)
        if entry is None:
            raise SystemExit(f"signoff_summary: {path}:{number}: the row of step {key} is not in the form "
                             "'GRADE, RELEASES: CHECK FIGURE UNIT against ... target of TARGET UNIT, CAUSE'")
        if entry["grade"] not in GRADE_NAMES.values():
            raise SystemExit(f"signoff_summary: {path}:{number}: '{entry['grade']}' is none of the grades "
                             f"{', '.join(GRADE_NAMES.values())}")
        if entry["grade"] != GRADE_NAMES[grade]:
            continue
        if entry["check"] in misses.get(key, {}):
            raise SystemExit(f"signoff_summary: {path}:{number}: the check '{entry['check']}' of step {key} "
                             "is listed twice for the grade")
        misses.setdefault(key, {})[entry["check"]] = {"figure": float(entry["figure"]), "text": entry["figure"],
                                                     "unit": entry["unit"], "target": entry["target"],
                                                     "reason": reason}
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
        unit = re.escape(entry["unit"])
        stated = re.fullmatch(rf"{re.escape(check)}: (\S+) {unit}, target (\S+) {unit}", line)
        if stated is None:
            return f"the failed check '{line}' gives no figure and target in {entry['unit']}", []
        figure, target = stated.groups()
        try:
            value, target_value = float(figure), float(target)
        except ValueError:
            return f"the failed check '{line}' gives its figure or target not as a number", []
        if target_value != float(entry["target"]):
            return f"the check's target is {target} {entry['unit']}, not the listed {entry['target']}", []
        if value > entry["figure"]:
            return f"the check's figure {figure} {entry['unit']} is above the listed {entry['text']}", []
        lines.append(f"listed miss, signoff/pending row {step}: {entry['reason']}")
    return None, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", help="the grade's reports folder")
    parser.add_argument("steps", nargs="+", help="the steps in the order to list them")
    parser.add_argument("--grade", default="", help="GRADE as make gets it, empty for the 1.0 GHz grade")
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir,
                                                          "signoff", "pending"),
                        help="the pending list (default: signoff/pending)")
    args = parser.parse_args()
    if args.grade not in GRADE_NAMES:
        raise SystemExit(f"signoff_summary: '{args.grade}' is none of the grades {', '.join(GRADE_NAMES)}")
    misses = read_misses(args.pending, args.grade, args.steps)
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
            if step in misses:
                extra = ["passes, so its signoff/pending row for the grade is out of date"]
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
