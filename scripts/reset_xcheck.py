#!/usr/bin/env python3
"""Four-state reset run of the RTL or the netlists, for unknown control outputs."""

import argparse
import json
import os
import re
import subprocess

from verdict import Unreadable, fill, need, run

BENCH = "tests/reset_xcheck_tb.sv"
# The RTL instantiates the kit's clock gate and, for REVISION, its tie cells.
CELL_MODELS = ("platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
SIGNALS = ("soft_valid", "adjw_dec_out_valid", "adje_dec_out_valid", "carrier soft_valid",
           "carrier dec_valid", "carrier cfg_ack", "ring_out_valid", "ring_out_sop")


def main(verdict):
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=("rtl", "netlist"))
    parser.add_argument("--simulator", required=True,
                        help="the simulator's command template from tools/tools.mk, with {top} and {files}")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", help="folder that replaces rtl/ (for a planted fault)")
    parser.add_argument("--partition-netlist", default="build/mceq_carrier/final.v")
    parser.add_argument("--top-netlist", default="build/mceq_top/final.v")
    parser.add_argument("--models", default="build/scripts/cells.v", help="from scripts/cell_models.py")
    parser.add_argument("--out", default="build/scripts/reset_xcheck")
    args = parser.parse_args()

    if args.view == "rtl":
        with open(need(args.design)) as handle:
            files = json.load(handle)["files"]
        if args.rtl:
            files = [os.path.join(args.rtl, os.path.relpath(path, "rtl")) for path in files]
        files += [os.path.join(os.environ["FLOW_HOME"], model) for model in CELL_MODELS]
        files.append("tb/fakeram_256x64.sv")
    else:
        files = [args.models, args.partition_netlist, args.top_netlist]
    files = [need(path) for path in files + [BENCH]]

    folder = os.path.join(args.out, args.view)
    os.makedirs(folder, exist_ok=True)
    log_file = os.path.join(folder, "sim.log")
    command = fill(args.simulator, top="reset_xcheck_tb", files=files)
    print(f"simulating the {args.view} in four states: log {log_file}")
    with open(log_file, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    with open(log_file) as handle:
        text = handle.read()
    verdict.check("simulator finished", result.returncode == 0, f"exit {result.returncode}")

    summary = re.search(r"^reset_xcheck: (\d+) core and (\d+) ring cycles checked, (\d+) soft blocks, "
                        r"(\d+) acknowledges, (\d+) ring bytes$", text, re.M)
    if not summary:
        raise Unreadable(f"{log_file}: no summary line")
    core, ring, soft, acks, ring_bytes = (int(value) for value in summary.groups())
    print(f"{core} core and {ring} ring cycles checked")
    for line in re.findall(r"^unknown .*$", text, re.M):
        print(line)
    unknown = {name: int(count) for name, count in
               re.findall(r"^(.+): (\d+) unknown samples$", text, re.M)}
    strange = [name for name in unknown if name not in SIGNALS]
    if strange:
        raise Unreadable(f"{log_file}: unknown signal names {strange}")
    for name in SIGNALS:
        verdict.check(f"{name} known after reset", name not in unknown,
                      f"{unknown.get(name, 0)} unknown samples")
    verdict.figure(f"unknown_controls_{args.view}", len(unknown))

    # The run must have carried traffic for its checks to mean anything.
    verdict.check("traffic reached the outputs", soft > 0 and acks > 0 and ring_bytes > 0,
                  f"{soft} soft blocks, {acks} acknowledges, {ring_bytes} ring bytes")
    verdict.check("bench verdict", re.search(r"^BENCH PASS$", text, re.M) is not None
                  and "BENCH FAIL" not in text, "BENCH PASS" if "BENCH PASS" in text else "no BENCH PASS")


if __name__ == "__main__":
    run("reset_xcheck", main)
