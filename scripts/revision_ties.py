#!/usr/bin/env python3
"""Each REVISION bit of a top netlist read from its own tie pair: the tie of
the bit's value drives a net that logic reads, and the other tie is open.
In layout the tie feeds the bit's buffer u_drive alone, which the logic reads."""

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
    drives = {}
    for match in re.finditer(r"\n\s*(TIE(?:HI|LO)\w*|BUF\w*)\s+\\?(\S+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        if master.startswith("TIE"):
            pin = re.search(r"\.[HL]\(\s*\\?([^)\s]*)\s*\)", body)
            cells[name] = pin.group(1) if pin else ""
        elif name.endswith(".u_bit/u_drive"):
            pin_a = re.search(r"\.A\(\s*\\?([^)\s]*)\s*\)", body)
            pin_y = re.search(r"\.Y\(\s*\\?([^)\s]*)\s*\)", body)
            drives[name] = (pin_a.group(1) if pin_a else "", pin_y.group(1) if pin_y else "")

    def loads(net):
        return len(re.findall(r"\.\w+\(\s*\\?%s\s*\)" % re.escape(net), text)) - 1 if net else 0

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
            spare = loads(cells[other])
            drive = drives.get(prefix[:-len("u_tie_")] + "u_drive")
            if drive is None:
                read, through = loads(net), ""
            else:
                read = loads(drive[1]) if net and drive[0] == net and loads(net) == 1 else 0
                through = f" through u_drive to {drive[1] or 'nothing'}"
            good = read > 0 and spare == 0
            print(f"{'pass' if good else 'FAIL'}  {field} revision bit {bit} = {value}: "
                  f"{driver.rsplit('/', 1)[1]} drives {net or 'nothing'}{through} with {read} loads, "
                  f"the other tie {spare}")
            faults += not good
    print(f"{faults} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
