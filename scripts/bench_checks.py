#!/usr/bin/env python3
"""Every bench run with the bound checks of tb/mceq_checks.sv, in the four-state simulator."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verdict import Unreadable, need, run  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = "tb/mceq_checks.sv"
# the kit's models of the cells that the RTL instantiates: the clock gate and the revision ties
CELL_MODELS = ("platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")

# Changes that no top port shows, each with the message its check gives.
MUTANTS = {
    "clock_on": ("rtl/mceq_carrier_ctrl.sv", "clock_on_q <= 1'b1;", "clock_on_q <= (c == 3) ? state_next != OFF : 1'b1;",
                 r"carrier 3 clock gave 0 pulses"),
    "cfg_ack": ("rtl/mceq_carrier_regs.sv", "cfg_ack <= 1'b0;", "cfg_ack <= 1'b1;", r"cfg_ack 1 at"),
    "cfg_rdata": ("rtl/mceq_carrier_regs.sv", "cfg_rdata <= (!rst && request && !request_write) ? read_value : '0;",
                  "cfg_rdata <= 1'b1 ? read_value : '0;", r"cfg_rdata \w+ at .* outside the acknowledge"),
}


def file_list(rtl, design_path):
    with open(need(os.path.join(ROOT, design_path))) as handle:
        design = json.load(handle)
    files = [os.path.join(rtl, os.path.relpath(path, "rtl")) if path.startswith("rtl/") else path
             for path in design["files"]]
    files += [os.path.join(os.environ["FLOW_HOME"], model) for model in CELL_MODELS]
    bench = design["bench"]["files"]
    if CHECKS in bench or bench[-1] != "tb/mceq_tb.sv":
        raise Unreadable(f"{design_path}: the bench files should end with tb/mceq_tb.sv and leave out the bound checks")
    files += bench[:-1] + [CHECKS, bench[-1]]
    return files, design["bench"]["plusargs"], design["top"]


def grade_file(design_path, path):
    """The file under rtl/ that the design reads in place of path: a grade's own copy where it has one."""
    with open(need(os.path.join(ROOT, design_path))) as handle:
        design = json.load(handle)
    named = [file for file in design["files"] + design["bench"]["files"]
             if file.startswith("rtl/") and os.path.basename(file) == os.path.basename(path)]
    if len(named) != 1:
        raise Unreadable(f"{design_path}: names {len(named)} files like {path}")
    return os.path.relpath(named[0], "rtl")


def simulate(template, random_start, files, plusargs, log, top):
    command = template.replace("{top}", "mceq_tb").replace("{files}", " ".join(shlex.quote(f) for f in files))
    seed = re.search(r"\+verilator\+seed\+(\d+)", plusargs)
    if seed and random_start:
        command += " " + random_start.replace("{seed}", seed.group(1)).replace("{module}", top)
    command += " " + " ".join(word for word in plusargs.split() if not word.startswith("+verilator+")) + " +period_ns=1.0"
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    with open(log) as handle:
        text = handle.read()
    lines = text.strip().splitlines()
    return result.returncode == 0 and lines and lines[-1] == "BENCH PASS", text


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command template with {top} and {files}")
    parser.add_argument("--random-start", default="", help="options for a random start, with {seed} and {module}")
    parser.add_argument("--design", default="design.json", help="the design file whose RTL and runs are simulated")
    parser.add_argument("--out", default="build/bench_checks")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="run on a copy of the RTL with this change")
    args = parser.parse_args()

    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)
    rtl = "rtl"
    if args.mutant:
        path, old, new, _ = MUTANTS[args.mutant]
        rtl = os.path.join(out, f"mutant_{args.mutant}", "rtl")
        shutil.rmtree(os.path.dirname(rtl), ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
        target = os.path.join(rtl, grade_file(args.design, path))
        with open(target) as handle:
            text = handle.read()
        if text.count(old) != 1:
            raise Unreadable(f"{path}: the line to change is not there exactly once: {old}")
        with open(target, "w") as handle:
            handle.write(text.replace(old, new))
    files, runs, top = file_list(rtl, args.design)

    for plusargs in runs:
        name = re.search(r"\+test=(\w+)", plusargs).group(1)
        if args.mutant and name != "reset_core":
            continue
        starts = [("x", "")]
        if "+verilator+seed+" in plusargs and args.random_start:
            starts.append(("random", args.random_start))
        for start, random_start in starts:
            log = os.path.join(out, f"{args.mutant or 'rtl'}_{name}_{start}.log")
            passed, text = simulate(args.simulator, random_start, files, plusargs, log, top)
            errors = [line for line in text.splitlines() if "mceq_checks" in line or "u_cfg_check" in line
                      or "u_clock_check" in line]
            if args.mutant:
                expected = MUTANTS[args.mutant][3]
                caught = not passed and any(re.search(expected, line) for line in errors)
                verdict.check(f"{args.mutant} caught in {name} from {start}", caught,
                              errors[0] if errors else f"no bound check failed, see {log}")
            else:
                verdict.check(f"{name} from {start}", passed,
                              "BENCH PASS" if passed else (errors[0] if errors else f"see {log}"))


if __name__ == "__main__":
    run("bench_checks", main)
