#!/usr/bin/env python3
"""Input-to-output latency of the workload run, and its throughput figure."""

import argparse
import os
import re

from verdict import Unreadable, need, run

LATENCY = 13
LATENCY_LIMIT = 17
CARRIERS = 4
WINDOWS = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns", "half_start_ns", "half_end_ns")


def read_lines(path, bits):
    digits = (bits + 3) // 4
    values = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits or not re.fullmatch(r"[0-9a-fA-F]+", text):
                raise Unreadable(f"{path}:{number}: not a {bits}-bit hex line")
            values.append(int(text, 16))
    return values


def read_log(path):
    figures = {}
    passed = failed = False
    latency_faults = []
    with open(need(path), errors="replace") as handle:
        for line in handle:
            line = line.strip()
            match = re.match(r"FIGURE (\w+) (\S+)$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            passed |= line == "BENCH PASS"
            failed |= line.startswith("BENCH FAIL")
            if re.search(r"FAILED latency|^latency( limit)?: \d+ failures$", line):
                latency_faults.append(line)
    return figures, passed, failed, latency_faults


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", default="build/signoff/mceq_top/bench/run.test=workload.log",
                        help="the workload run's log")
    parser.add_argument("--cases", default="tests/cases/workload", help="the workload run's vectors")
    args = parser.parse_args()

    # the run itself
    figures, passed, failed, latency_faults = read_log(args.log)
    verdict.check("workload run passed", passed and not failed,
                  "BENCH PASS" if passed and not failed else "no BENCH PASS, or a BENCH FAIL")
    verdict.check("bench latency checks clean", not latency_faults,
                  latency_faults[0] if latency_faults else "no latency failure printed")
    missing = [key for key in ("throughput_gbps",) + WINDOWS if key not in figures]
    if missing:
        raise Unreadable(f"{args.log}: no FIGURE line for {', '.join(missing)}")

    # blocks taken at the input against soft_valid, from the vectors
    core_in = read_lines(os.path.join(args.cases, "core_in.hex"), 296)
    core_out = read_lines(os.path.join(args.cases, "core_out.hex"), 304)
    if len(core_in) != len(core_out):
        raise Unreadable(f"{args.cases}: {len(core_in)} input lines against {len(core_out)} output lines")
    latencies = []
    unmatched = 0
    first = None
    for carrier in range(CARRIERS):
        waiting = []
        for cycle, (line_in, line_out) in enumerate(zip(core_in, core_out)):
            taken = (line_out >> (300 + carrier)) & 1
            valid_in = (line_in >> (290 + carrier)) & 1
            valid_out = (line_out >> (290 + carrier)) & 1
            if valid_out:
                if not waiting:
                    unmatched += 1
                else:
                    start = waiting.pop(0)
                    latencies.append(cycle - start)
                    if first is None or start < first[0]:
                        first = (start, cycle, carrier)
            if taken:
                if not valid_in:
                    raise Unreadable(f"{args.cases}: carrier {carrier} taken in cycle {cycle} without smp_valid")
                waiting.append(cycle)
        unmatched += sum(1 for start in waiting if start + LATENCY_LIMIT < len(core_in))
    if not latencies:
        raise Unreadable(f"{args.cases}: no taken block reaches soft_valid")

    print(f"{len(latencies)} blocks on {CARRIERS} carriers, latency {min(latencies)} to {max(latencies)} cycles")
    print(f"first block: carrier {first[2]}, taken in cycle {first[0]}, out in cycle {first[1]}")
    verdict.figure("latency_cycles", max(latencies))
    verdict.check("every block leaves after the planned latency", set(latencies) == {LATENCY},
                  f"{min(latencies)} to {max(latencies)} cycles, planned {LATENCY}")
    verdict.check("latency limit", max(latencies) <= LATENCY_LIMIT,
                  f"{max(latencies)} cycles, limit {LATENCY_LIMIT}")
    verdict.check("every taken block leaves, and no other", unmatched == 0, f"{unmatched} unmatched")

    # The sign-off's goal check judges the throughput; we only record it.
    verdict.figure("throughput_gbps", figures["throughput_gbps"])
    print(f"full-load window {figures['full_start_ns']:.0f} to {figures['full_end_ns']:.0f} ns")


if __name__ == "__main__":
    run("latency", main)
