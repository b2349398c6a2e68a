#!/usr/bin/env python3
"""Self-test of the sign-off summary's listed misses.

Each case writes a reports folder with two steps, utilization passing and the
power breakdown with the 1.0 GHz grade's miss, whose logs come from
scripts/verdict.py as the real steps' do and whose results are written as
make signoff's step writes them, and a pending list in signoff/pending's
form. The summary must count the listed case as a listed miss, and fail
each case with one fault planted in it."""

import os
import shutil
import subprocess
import sys
import textwrap

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = "full-load standard-cell power"
FIGURE = "power_breakdown_full_mw"
MISSED = (CHECK, False, "110.395 mW, target 104.4 mW")

# the pending list's rows: one of the sign-off command's, and the miss
COMMAND_ROW = "mceq_top:goals:core_area_um2  a row of the sign-off command, which the summary leaves alone"
MISS_ROW = ("power_breakdown  1.0 GHz grade, releases 1.2 to 2.1.1: full-load standard-cell power 110.4 mW "
            "against release 1.2's target of 104.4 mW, missed after four attempts, because of a planted cause")
PENDING = [COMMAND_ROW, MISS_ROW]

# name: (figures of the step, checks as (label, good, text), an error at the
# end, the grade to judge, the pending list's rows or None for no list, and
# the summary's expected last line, or None where it must stop with an error)
CASES = {
    "listed": ([110.395], [MISSED], False, "", PENDING, "signoff: 1 passed, 1 listed miss, 0 failed"),
    "met": ([104.0], [(CHECK, True, "104.000 mW, target 104.4 mW")], False, "", PENDING,
            "signoff: 2 passed, 0 listed misses, 0 failed"),
    "above_listed": ([110.5], [(CHECK, False, "110.500 mW, target 104.4 mW")], False, "", PENDING,
                     "signoff: 1 passed, 0 listed misses, 1 failed"),
    "other_target": ([110.395], [(CHECK, False, "110.395 mW, target 110.0 mW")], False, "", PENDING,
                     "signoff: 1 passed, 0 listed misses, 1 failed"),
    "other_check": ([110.395], [("cells add up to the power report within 0.1%", False, "0.4%"), MISSED], False, "",
                    PENDING, "signoff: 1 passed, 0 listed misses, 1 failed"),
    "stopped": ([110.395], [MISSED], True, "", PENDING, "signoff: 1 passed, 0 listed misses, 1 failed"),
    "no_figure": ([110.395], [(CHECK, False, "")], False, "", PENDING,
                  "signoff: 1 passed, 0 listed misses, 1 failed"),
    "other_grade": ([110.395], [MISSED], False, "sg2", PENDING, "signoff: 1 passed, 0 listed misses, 1 failed"),
    "no_row": ([110.395], [MISSED], False, "", [COMMAND_ROW], "signoff: 1 passed, 0 listed misses, 1 failed"),
    "row_misread": ([110.395], [MISSED], False, "", [COMMAND_ROW, MISS_ROW.replace(" against ", " over ")], None),
    "no_list": ([110.395], [MISSED], False, "", None, None),
}

STEP = """\
import sys
sys.path.insert(0, {here!r})
from verdict import run

def body(verdict):
    for value in {figures!r}:
        verdict.figure({figure!r}, value)
    for label, good, text in {checks!r}:
        verdict.check(label, good, text)
    if {stopped!r}:
        raise RuntimeError("planted")

run({step!r}, body)
"""


def run_step(reports, step, script):
    """The step as make signoff's step runs it: its log and its result."""
    log = os.path.join(reports, f"{step}.log")
    with open(log, "w") as handle:
        code = subprocess.run([sys.executable, "-c", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    result = f"PASS  {step}" if code == 0 else f"FAIL  {step}: exit {code}, see {log}"
    with open(os.path.join(reports, f"{step}.result"), "w") as handle:
        handle.write(result + "\n")


def main():
    out = sys.argv[1]
    shutil.rmtree(out, ignore_errors=True)
    failures = 0
    for name, (figures, checks, stopped, grade, rows, expected) in CASES.items():
        reports = os.path.join(out, name)
        os.makedirs(reports)
        pending = os.path.join(out, f"{name}.pending")
        if rows is not None:
            with open(pending, "w") as handle:
                handle.write("".join(f"{row}\n" for row in rows))
        run_step(reports, "utilization", STEP.format(here=HERE, figures=[], figure=FIGURE, checks=[("spine width", True, "")],
                                                     stopped=False, step="utilization"))
        run_step(reports, "power_breakdown", STEP.format(here=HERE, figures=figures, figure=FIGURE, checks=checks,
                                                         stopped=stopped, step="power_breakdown"))
        summary = subprocess.run([sys.executable, os.path.join(HERE, "signoff_summary.py"), "--grade", grade,
                                  "--pending", pending, reports, "utilization", "power_breakdown"],
                                 capture_output=True, text=True)
        with open(os.path.join(out, f"{name}.txt"), "w") as handle:
            handle.write(summary.stdout + summary.stderr)
        lines = summary.stdout.strip().splitlines()
        last = lines[-1] if lines else "(no output)"
        errors = summary.stderr.strip().splitlines()
        if expected is None:
            good = summary.returncode != 0 and errors and errors[-1].startswith("signoff_summary: ")
            want = "a stop with the summary's own error"
            last = errors[-1] if errors else f"exit {summary.returncode} without an error"
        else:
            good = summary.returncode == 0 and last == expected
            want = f"'{expected}'"
        if good:
            print(f"PASS  {name}: {last}")
        else:
            failures += 1
            print(f"FAIL  {name}: '{last}' (exit {summary.returncode}), expected {want}")
            print(textwrap.indent(summary.stdout + summary.stderr, "      "))
    print(f"{'FAIL' if failures else 'PASS'} signoff_summary_selftest")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
