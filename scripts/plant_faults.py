#!/usr/bin/env python3
"""Copies of real inputs with one fault planted, for the scripts' self-test."""

import argparse
import os
import re
import shutil
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"plant: {path}")


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"plant: {what} not found")
    return changed


def utilization(args):
    """The east column of partitions moved 2 um east, widening the spine."""
    text = read(args.top_def)
    for instance in ("u_carrier2", "u_carrier3"):
        text = replace_once(text, rf"^(\s*- {instance} mceq_carrier \+ (?:FIXED|PLACED) \( )(\d+)",
                            lambda m: m.group(1) + str(int(m.group(2)) + 2000), instance)
    write(os.path.join(args.out, "top.def"), text)


def outline(args):
    """The partition's floorplan outline one row pair taller, as a tap
    estimate too large would make it."""
    text = read(args.floorplan_def)
    text = replace_once(text, r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;",
                        lambda m: f"DIEAREA ( 0 0 ) ( {m.group(1)} {int(m.group(2)) + 540} ) ;", "DIEAREA")
    write(os.path.join(args.out, "floorplan.def"), text)


def spares(args):
    """One spare NAND2 of the top moved a site east, as a legalizer would."""
    text = read(args.top_def)
    text = replace_once(text, r"(- spare_03_nand2 \S+ \+ FIXED \( )(\d+)",
                        lambda m: f"{m.group(1)}{int(m.group(2)) + 54}", "spare_03_nand2")
    write(os.path.join(args.out, "top.def"), text)


def footprint(args):
    """The top's core_clk pin moved one M5 track (48 nm) east."""
    text = read(args.top_def)
    text = replace_once(text, r"(- core_clk \+ NET core_clk [^;]*?\+ FIXED \( )(\d+)",
                        lambda m: f"{m.group(1)}{int(m.group(2)) + 48}", "the core_clk pin")
    write(os.path.join(args.out, "top.def"), text)


def revision(args):
    """Metal revision bit 3 read from a tie of its own, as the layout's tie
    repair would leave it: the pair's tie drives nothing."""
    text = read(args.top_netlist)
    text = replace_once(text, r"(g_metal_revision\[3\]\.u_bit/u_tie_low\s*\(\s*)\.L\([^)]*\)",
                        r"\1", "metal revision bit 3")
    write(os.path.join(args.out, "top.v"), text)


def cell_mix(args):
    """Every LVT cell of the partition swapped for its SLVT twin."""
    text = read(args.partition_def)
    head, rest = text.split("\nCOMPONENTS", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    body = re.sub(r"_ASAP7_75t_L\b", "_ASAP7_75t_SL", body)
    write(os.path.join(args.out, "partition.def"), head + "\nCOMPONENTS" + body + "\nEND COMPONENTS" + tail)


def latency(args):
    """Carrier 0's first taken block loses its taken mark, so every later
    block of the carrier pairs with the output of the one before it."""
    lines = read(os.path.join(args.cases, "core_out.hex")).split("\n")
    for index, line in enumerate(lines):
        if line and (int(line, 16) >> 300) & 1:
            lines[index] = f"{int(line, 16) & ~(1 << 300):0{len(line)}x}"
            break
    else:
        sys.exit("plant: no taken block")
    folder = os.path.join(args.out, "workload")
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(args.cases):
        shutil.copy(os.path.join(args.cases, name), folder)
    write(os.path.join(folder, "core_out.hex"), "\n".join(lines))


def scan_shift(args):
    """The scan input of the flop in the middle of chain 2 tied low."""
    rows = [line.split() for line in read(args.partition_chains).splitlines() if not line.startswith("#")]
    chain = [row for row in rows if row[0] == "2"]
    flop = chain[len(chain) // 2][3]
    text = read(args.partition_netlist)
    name = re.escape("\\" + flop if re.search(r"\W", flop) else flop)
    text = replace_once(text, rf"({name}\s+\([^;]*?)\.SI\([^)]*\)", r"\1.SI(1'b0)", f"flop {flop}")
    write(os.path.join(args.out, "partition.v"), text)


def scan_order(args):
    """A spare flop listed on chain 1 in place of the chain's middle flop."""
    lines = read(args.partition_chains).splitlines()
    rows = [number for number, line in enumerate(lines) if line.split()[:1] == ["1"]]
    fields = lines[rows[len(rows) // 2]].split("\t")
    fields[3] = "spare_03_flop"
    lines[rows[len(rows) // 2]] = "\t".join(fields)
    write(os.path.join(args.out, "scan_chains.tsv"), "\n".join(lines) + "\n")


def reset_xcheck(args):
    """The ring node's line of sop bits left out of the ring reset."""
    folder = os.path.join(args.out, "rtl")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(args.rtl, folder)
    path = os.path.join(folder, "mceq_ring_node.sv")
    write(path, replace_once(read(path), r"^\s*line_sop <= '0;\n", "", "the reset of line_sop"))


def idle_power(args):
    """The idle window of the meta file set to the full-load one."""
    folder = os.path.join(args.out, "workload")
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(args.cases):
        shutil.copy(os.path.join(args.cases, name), folder)
    values = read(os.path.join(args.cases, "meta.hex")).split()
    values[5], values[6] = values[3], values[4]
    write(os.path.join(folder, "meta.hex"), "\n".join(values) + "\n")


def power_breakdown(args):
    """The LMS engine's cells renamed u_lmx/, a unit that the breakdown
    does not know."""
    text = read(args.partition_netlist)
    text, count = re.subn(r"^(\s*\w+ \\)u_lms/", r"\1u_lmx/", text, flags=re.M)
    if not count:
        sys.exit("plant: no cell of u_lms")
    write(os.path.join(args.out, "partition.v"), text)


def flat_timing(args):
    """A setup margin of 700 ps on the core clock, after every other setting."""
    folder = os.path.join(args.out, "constraints")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(args.constraints, folder)
    path = os.path.join(folder, "mceq_carrier_common.sdc")
    write(path, read(path) + "\nset_clock_uncertainty -setup 700 [get_clocks core_clk]\n")


def clock_table(args):
    """One register of each partition hung on the partition's clock pin,
    ahead of the tree."""
    text = read(args.partition_netlist)
    pattern = r"(\n\s*SDFH\w+ [^;]*?\.CLK\()(clknet_[^)]*)(\))"
    write(os.path.join(args.out, "partition.v"), replace_once(text, pattern, r"\1clk\3", "a flop on a tree net"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=("utilization", "outline", "spares", "revision", "cell_mix", "latency", "scan_shift", "scan_order",
                                          "reset_xcheck", "footprint",
                                          "idle_power", "power_breakdown", "flat_timing", "clock_table"))
    parser.add_argument("out")
    parser.add_argument("--top-def", default="build/mceq_top/final.def")
    parser.add_argument("--partition-def", default="build/mceq_carrier/final.def")
    parser.add_argument("--floorplan-def", default="build/mceq_carrier/2_4_scan.def")
    parser.add_argument("--partition-netlist", default="build/mceq_carrier/final.v")
    parser.add_argument("--top-netlist", default="build/mceq_top/final.v")
    parser.add_argument("--partition-chains", default="build/mceq_carrier/scan_chains.tsv")
    parser.add_argument("--cases", default="tests/cases/workload")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--constraints", default="constraints")
    args = parser.parse_args()
    globals()[args.fault](args)


if __name__ == "__main__":
    main()
