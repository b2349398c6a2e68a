#!/usr/bin/env python3
"""Simulation models of the kit's cells, from their Liberty functions."""

import argparse
import gzip
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import kit_lefs, read_lef_cells  # noqa: E402
# Registers, latches and the SRAM update 1 ps after their clock edge, so that
# a clock tree of zero-delay buffers cannot race the data that it launches.
CLOCK_TO_OUTPUT = "#1"

SRAM = """
module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;
  reg [63:0] rows [0:255];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        rows[addr_in] <= #1 wd_in;
      rd_out <= #1 rows[addr_in];
    end
endmodule
"""


def kit_liberty(corner):
    script = f"source flow/common/kit.tcl; puts [join [kit_liberty {corner}] \\n]"
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=ROOT, check=True)
    return result.stdout.split()


OPENER = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
BRACE = re.compile(r"[{}]")


def children(text):
    """Top-level groups of a Liberty body as (kind, argument, body), and the
    text between them."""
    found = []
    between = []
    position = 0
    while True:
        match = OPENER.search(text, position)
        if not match:
            between.append(text[position:])
            return found, "".join(between)
        between.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            brace = BRACE.search(text, index)
            if not brace:
                raise ValueError(f"unbalanced group {match.group(1)} ({match.group(2)})")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        found.append((match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]))
        position = index


def attributes(flat):
    """Simple attributes of the text between a group's children."""
    return {name: value.strip().strip('"') for name, value in re.findall(r"(\w+)\s*:\s*([^;]+);", flat)}


def expression(text, rename=None):
    """A Liberty function as a Verilog expression."""
    rename = rename or {}
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']|\S", text)
    out = []
    previous_operand = False
    for token in tokens:
        operand = re.match(r"[A-Za-z_]\w*|[01]$", token) or token == "("
        if operand and previous_operand:
            out.append("&")
        if token == "'":
            raise ValueError(f"postfix negation in {text!r}")
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, rename.get(token, token)))
        previous_operand = bool(re.match(r"[A-Za-z_]\w*|[01]$", token)) or token == ")"
    return " ".join(out)


def model(name, body):
    groups, flat = children(body)
    pins = {}
    for kind, argument, inner in groups:
        if kind == "pin":
            pins[argument] = attributes(children(inner)[1])
    inputs = [pin for pin, a in pins.items() if a.get("direction") == "input"]
    outputs = [pin for pin, a in pins.items() if a.get("direction") == "output"]
    cell = attributes(flat)
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell.get("clock_gating_integrated_cell") == "latch_posedge_precontrol":
        role = {key: pin for pin, a in pins.items() for key in
                ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin")
                if a.get(key) == "true"}
        clock, out = role["clock_gate_clock_pin"], role["clock_gate_out_pin"]
        enable = " | ".join(role[key] for key in ("clock_gate_enable_pin", "clock_gate_test_pin") if key in role)
        lines += ["  reg enabled;",
                  f"  always @* if (!{clock}) enabled <= {CLOCK_TO_OUTPUT} {enable};",
                  f"  assign {out} = {clock} & enabled;"]
        return lines + ["endmodule"]

    rename = {}
    for kind, argument, inner in groups:
        if kind not in ("ff", "latch"):
            continue
        state, complement = [word.strip() for word in argument.split(",")]
        a = attributes(inner)
        rename[complement] = f"(~{state})"
        lines.append(f"  reg {state};")
        trigger = []
        if "clear" in a:
            lines.append(f"  wire clear = {expression(a['clear'])};")
            trigger.append("posedge clear")
        if "preset" in a:
            lines.append(f"  wire preset = {expression(a['preset'])};")
            trigger.append("posedge preset")
        if kind == "ff":
            lines.append(f"  wire clock = {expression(a['clocked_on'])};")
            update = f"{state} <= {CLOCK_TO_OUTPUT} {expression(a['next_state'])};"
            sensitivity = " or ".join(["posedge clock"] + trigger)
        else:
            lines.append(f"  wire enable = {expression(a['enable'])};")
            update = f"if (enable) {state} <= {CLOCK_TO_OUTPUT} {expression(a['data_in'])};"
            sensitivity = "*"
        both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": state, "T": f"~{state}"}.get(a.get("clear_preset_var1", "X"), "1'bx")
        chain = []
        if "clear" in a and "preset" in a:
            chain.append(f"if (clear && preset) {state} <= {CLOCK_TO_OUTPUT} {both};")
        if "clear" in a:
            chain.append(f"if (clear) {state} <= {CLOCK_TO_OUTPUT} 1'b0;")
        if "preset" in a:
            chain.append(f"if (preset) {state} <= {CLOCK_TO_OUTPUT} 1'b1;")
        chain.append(update)
        lines.append(f"  always @({sensitivity})")
        lines.append("    " + "\n    else ".join(chain))

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ValueError(f"{name}/{pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, rename)};")
    return lines + ["endmodule"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    args = parser.parse_args()

    modules = []
    names = set()
    for path in kit_liberty("SS"):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for kind, name, body in children(text[text.index("{") + 1:])[0]:
            if kind != "cell" or name == "fakeram_256x64":
                continue
            modules.append("\n".join(model(name, body)))
            names.add(name)

    # Taps, fillers and decaps have supply pins alone and no Liberty view.
    for name, cell in sorted(read_lef_cells(kit_lefs()).items()):
        if name in names or cell["class"].startswith("BLOCK"):
            continue
        if any(use not in ("POWER", "GROUND") for _, use, _ in cell["pins"].values()):
            continue
        modules.append(f"module {name} ();\nendmodule")
    if len(modules) < 100:
        sys.exit(f"cell_models: only {len(modules)} cells read")
    with open(args.output, "w") as handle:
        handle.write("// Generated by scripts/cell_models.py from the kit's Liberty; do not edit.\n")
        handle.write("`timescale 1ps/1ps\n\n")
        handle.write("\n\n".join(modules))
        handle.write("\n" + SRAM)
    print(f"cell_models: {len(modules)} cells and the SRAM into {args.output}")


if __name__ == "__main__":
    main()
