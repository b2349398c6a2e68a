#!/usr/bin/env python3
"""Each REVISION bit of a top netlist read from its own tie pair: the tie of
the bit's value drives a net that logic reads, and the other tie is open."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIELDS = ("base", "metal")


def rtl_values(path):
    text = open(path).read()
    values = {}
    for field in FIELDS:
        match = re.search(r"localparam logic \[7:0\] %s_REVISION = 8'd(\d+);" % field.upper(), text)
        if not match:
            sys.exit(f"FAIL  revision values: no {field.upper()}_REVISION in {path}")
        values[field] = int(match.group(1))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "mceq_top_regs.sv"))
    args = parser.parse_args()

    values = rtl_values(args.rtl)
    text = open(args.netlist).read()
    cells = {}
    for match in re.finditer(r"\n\s*(TIE(?:HI|LO)\w*)\s+\\?(\S+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        pin = re.search(r"\.[HL]\(\s*([^)\s]*)\s*\)", body)
        cells[name] = pin.group(1) if pin else ""
    loads = {}
    for net in set(cells.values()):
        if net:
            loads[net] = len(re.findall(r"\.\w+\(\s*\\?%s\s*\)" % re.escape(net), text)) - 1

    faults = 0
    for field in FIELDS:
        for bit in range(8):
            prefix = f"u_top_regs/g_{field}_revision[{bit}].u_bit/u_tie_"
            value = (values[field] >> bit) & 1
            driver, other = (prefix + "high", prefix + "low") if value else (prefix + "low", prefix + "high")
            if driver not in cells or other not in cells:
                print(f"FAIL  {field} revision bit {bit}: tie pair missing from the netlist")
                faults += 1
                continue
            net = cells[driver]
            read = loads.get(net, 0) if net else 0
            spare = loads.get(cells[other], 0) if cells[other] else 0
            good = read > 0 and spare == 0
            print(f"{'pass' if good else 'FAIL'}  {field} revision bit {bit} = {value}: "
                  f"{driver.rsplit('/', 1)[1]} drives {net or 'nothing'} with {read} loads, "
                  f"the other tie {spare}")
            faults += not good
    print(f"{faults} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
