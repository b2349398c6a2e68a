#!/usr/bin/env python3
"""Summary of a make signoff run, with each step's result and figures."""

import os
import re
import sys


def main():
    reports, steps = sys.argv[1], sys.argv[2:]
    passed = failed = 0
    print("Corvina-MCEQ sign-off")
    print()
    for step in steps:
        result_file = os.path.join(reports, f"{step}.result")
        log_file = os.path.join(reports, f"{step}.log")
        if os.path.exists(result_file):
            with open(result_file) as handle:
                result = handle.read().strip()
        else:
            result = f"FAIL  {step}: no result, so its inputs could not be made"
        good = result.startswith("PASS")
        passed += good
        failed += not good
        print(result)
        if os.path.exists(log_file):
            with open(log_file, errors="replace") as handle:
                text = handle.read()
            for line in re.findall(r"^(?:FIGURE .*|FAIL  .*|note: .*)$", text, re.M):
                print(f"      {line}")
            verdict = re.findall(r"^SIGNOFF \w+.*$", text, re.M)
            if verdict:
                print(f"      {verdict[-1]}")
    print()
    print(f"signoff: {passed} passed, {failed} failed")


if __name__ == "__main__":
    main()
