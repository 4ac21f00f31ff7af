#!/usr/bin/env python3
"""Cell models of all three threshold flavours for netlist simulation"""

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")


def blocks(text, keyword):
    pattern = re.compile(r"^\s*%s\s+(\w+).*?^\s*end%s\b" % (keyword, keyword), re.M | re.S)
    return [(match.group(1), match.group(0)) for match in pattern.finditer(text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = sorted(pathlib.Path(args.kit).glob("*.v"))
    if not files:
        sys.exit(f"cells: no models in {args.kit}")

    # gather primitives and modules once each; the kit repeats its primitives in every file
    primitives = {}
    modules = {}
    for path in files:
        text = path.read_text()
        for name, body in blocks(text, "primitive"):
            primitives.setdefault(name, body)
        for name, body in blocks(text, "module"):
            if name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name, body)

    # Keep the function alone. The timing part holds the timing checks, whose
    # delayed copies of the inputs then become plain wires, and the notifier
    # that only a timing check changes is held at 0.
    for name, body in modules.items():
        body = re.sub(r"^\s*// Timing.*?^\s*endspecify\s*$", "", body, flags=re.M | re.S)
        body = re.sub(r"^\s*reg notifier;\s*$", "", body, flags=re.M)
        body = re.sub(r"\bnotifier\b", "1'b0", body)
        inputs = [pin.strip() for line in re.findall(r"^\s*input\s+([^;]*);", body, re.M) for pin in line.split(",")]
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in inputs if f"delayed_{pin}" in body)
        modules[name] = re.sub(r"^(\s*endmodule)", lambda match: assigns + match.group(1), body, count=1, flags=re.M)

    # Write the kit's flop and latch primitives as always blocks, which
    # update in the nonblocking region. A flop behind a clock gate then reads
    # its neighbour on the ungated clock before it changes, as in silicon, and
    # the simulators need no table per instance. The primitives that only flag
    # x on a clock go.
    for name, body in modules.items():
        body = re.sub(r"^\s*altos_dff_(sr_)?err\s*\([^;]*\);\s*$", "", body, flags=re.M)
        body = re.sub(r"^([ \t]*)altos_dff\s*\(\s*(\w+),\s*[^,]+,\s*(\w+),\s*(\w+),\s*\w+\s*\);",
                      r"\1reg \2_state;\n\1always @(posedge \3) \2_state <= \4;\n\1assign \2 = \2_state;", body, flags=re.M)
        body = re.sub(r"^([ \t]*)altos_latch\s*\(\s*(\w+),\s*[^,]+,\s*(\w+),\s*(\w+)\s*\);",
                      r"\1reg \2_state;\n\1always @(*) if (\3) \2_state <= \4;\n\1assign \2 = \2_state;", body, flags=re.M)
        # A clear or preset that is already on when a two-state run starts has
        # no edge, so it also holds the output by its level, and the first
        # clock edge while it is on sets the state.
        body = re.sub(r"^([ \t]*)altos_dff_sr_0\s*\(\s*(\w+),\s*[^,]+,\s*(\w+),\s*(\w+),\s*(\w+),\s*(\w+),\s*\w+\s*\);",
                      r"\1reg \2_state;\n\1always @(posedge \3 or posedge \5 or posedge \6)\n"
                      r"\1  if (\6) \2_state <= 1'b0; else if (\5) \2_state <= 1'b1; else \2_state <= \4;\n"
                      r"\1assign \2 = \6 ? 1'b0 : (\5 ? 1'b1 : \2_state);", body, flags=re.M)
        if "altos_" in body:
            sys.exit(f"cells: {name} uses a primitive that has no always block here")

        # Start every register at 0, as the RTL's registers start in a
        # two-state run, so that a netlist and its RTL begin alike.
        body = re.sub(r"\breg (int_fwire_IQN_state);", r"reg \1 = 1'b1;", body)
        body = re.sub(r"\breg (int_fwire_IQ_state);", r"reg \1 = 1'b0;", body)
        modules[name] = body

    # write every module once for each flavour
    lines = ["`timescale 1ns/1ps"]
    for flavour in FLAVOURS:
        for name, body in sorted(modules.items()):
            renamed = name[: -len("R")] + flavour
            lines.append("`celldefine")
            lines.append(re.sub(r"\b%s\b" % re.escape(name), renamed, body, count=1))
            lines.append("`endcelldefine")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"cells: {len(modules)} cells in {len(FLAVOURS)} flavours in {args.out}")


if __name__ == "__main__":
    main()
