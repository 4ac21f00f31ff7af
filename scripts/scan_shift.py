#!/usr/bin/env python3
"""Scan shift simulation through every chain"""

import argparse
import csv
import os
import pathlib
import random
import re
import subprocess
import sys

from scan_cone import NetlistError, scan_cone

PERIOD_NS = 10
EXTRA_SHIFTS = 64


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def read_chains(path, prefix, first_port):
    """Chains of one level as lists of (instance path, cell), first flop after scan_in first"""
    chains = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            if prefix:
                name = f"{prefix}/{name}"
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), name, row["cell"]))
    if not chains:
        fail(f"no chains in {path}")
    result = []
    for number in sorted(chains):
        members = sorted(chains[number])
        if [position for position, _, _ in members] != list(range(len(members))):
            fail(f"{path}: chain {number} has gaps in its positions")
        result.append({
            "label": f"{prefix or 'own'} chain {number}",
            "port": first_port + number,
            "members": [(name, cell) for _, name, cell in members],
        })
    return result


def module_ports(netlist, top):
    """Ports of the top module of a netlist as (direction, width, name)"""
    text = pathlib.Path(netlist).read_text()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        fail(f"no module {top} in {netlist}")
    end = text.index("endmodule", start.end())
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", text[start.end():end], re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        ports.append((match.group(1), width, match.group(5)))
    if not ports:
        fail(f"no ports found on {top} in {netlist}")
    return ports


def escaped_path(name):
    """Hierarchical reference to an instance from the bench, each level escaped"""
    return ".".join(f"\\{part} " for part in name.split("/"))


def is_latch(cell):
    return cell.startswith("DLL") or cell.startswith("DHL")


def write_bench(path, top, ports, chains, clock, settings, seed):
    rng = random.Random(seed)
    flops = [[name for name, cell in chain["members"] if not is_latch(cell)] for chain in chains]
    shifts = max(len(names) for names in flops) + EXTRA_SHIFTS
    half = PERIOD_NS / 2
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]

    # ports of the design
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")

    # the state of each chain, position 0 in bit 0
    for index, names in enumerate(flops):
        references = ",\n    ".join(f"dut.{escaped_path(name)}.QN" for name in reversed(names))
        lines.append(f"  wire [{len(names) - 1}:0] state_{index} = {{\n    {references}}};")

    # A random pass, then one pass for each bit of the position: in pass k
    # the flop at position p must end holding bit k of p, so that every flop
    # out of its place shows.
    passes = 1 + max(1, (max(len(names) for names in flops) - 1).bit_length())
    patterns = []
    for names in flops:
        rows = [rng.getrandbits(shifts)]
        for bit in range(passes - 1):
            row = rng.getrandbits(shifts)
            for position in range(len(names)):
                wanted = ((position >> bit) & 1) ^ ((position + 1) % 2)
                shift = shifts - 1 - position
                row = (row & ~(1 << shift)) | (wanted << shift)
            rows.append(row)
        patterns.append(rows)

    lines.append(f"  localparam int SHIFTS = {shifts};")
    lines.append(f"  localparam int PASSES = {passes};")
    lines.append(f"  bit [SHIFTS-1:0] pattern [{len(chains)}][PASSES];")
    lines.append(f"  int wrong_out [{len(chains)}];")
    lines.append(f"  int wrong_flops [{len(chains)}];")
    lines.append(f"  int first_wrong [{len(chains)}];")

    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction == "input":
            lines.append(f"    {name} = '0;")
    for name, value in settings.items():
        lines.append(f"    {name} = {value};")
    for index in range(len(chains)):
        for number, row in enumerate(patterns[index]):
            lines.append(f"    pattern[{index}][{number}] = {shifts}'h{row:x};")
        lines.append(f"    wrong_out[{index}] = 0;")
        lines.append(f"    wrong_flops[{index}] = 0;")
        lines.append(f"    first_wrong[{index}] = -1;")
    lines.append(f"    #{half};")

    # shift: present a bit, clock it, and look at the chain's output
    lines.append("    for (int pass = 0; pass < PASSES; pass++) begin")
    lines.append("      for (int shift = 0; shift < SHIFTS; shift++) begin")
    for index, chain in enumerate(chains):
        lines.append(f"        scan_in[{chain['port']}] = pattern[{index}][pass][shift];")
    lines.append(f"        #{half} {clock} = 1;")
    lines.append(f"        #{half} {clock} = 0;")
    for index, chain in enumerate(chains):
        length = len(flops[index])
        lines.append(f"        if (shift >= {length - 1} && scan_out[{chain['port']}] !== (pattern[{index}][pass][shift - {length - 1}] ^ 1'b{length % 2})) begin")
        lines.append(f"          wrong_out[{index}]++;")
        lines.append("        end")
    lines.append("      end")

    # every flop must hold the bit that its position in the chain gives
    for index, names in enumerate(flops):
        lines.append(f"      for (int position = 0; position < {len(names)}; position++) begin")
        lines.append(f"        if (state_{index}[position] !== (pattern[{index}][pass][SHIFTS - 1 - position] ^ 1'((position + 1) % 2))) begin")
        lines.append(f"          if (first_wrong[{index}] < 0) first_wrong[{index}] = position;")
        lines.append(f"          wrong_flops[{index}]++;")
        lines.append("        end")
        lines.append("      end")
    lines.append("    end")

    # one line a chain, which main() completes
    for index in range(len(chains)):
        lines.append(f"    $display(\"chain {index} %0d %0d %0d\", wrong_out[{index}], wrong_flops[{index}], first_wrong[{index}]);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return shifts, passes, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the top's first")
    parser.add_argument("--cells", required=True, help="cell models from cell_models.py")
    parser.add_argument("--model", action="append", default=[], help="models of macros that the scan cone reaches")
    parser.add_argument("--chains", action="append", required=True,
                        help="TABLE:PREFIX:FIRST, chain n of the table on scan_in[FIRST + n], its instances under PREFIX")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--set", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", default="verilator",
                        help="verilator, or a simulator command that takes -f, --top and --timescale")
    args = parser.parse_args()

    for path in args.netlist + args.model + [args.cells]:
        if not os.path.exists(path):
            fail(f"missing input {path}")

    chains = []
    for item in args.chains:
        table, prefix, first = item.split(":")
        if not os.path.exists(table):
            fail(f"missing chain table {table}")
        chains.extend(read_chains(table, prefix, int(first)))
    settings = {"scan_en": "1"}
    for item in args.set:
        name, value = item.split("=")
        settings[name] = value

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    ports = module_ports(args.netlist[0], args.top)
    bench = build / "scan_shift_tb.sv"
    shifts, passes, flops = write_bench(bench, args.top, ports, chains, args.clock, settings, args.seed)
    print(f"scan: {len(chains)} chains, {sum(len(names) for names in flops)} flops, {passes} passes of {shifts} shifts, bench {bench}")

    # Simulate only what the scan flops and scan outputs read, with the
    # functional data and clock gate enables tied low. A chain that leans on
    # either in shift mode then fails rather than passing by chance.
    cone = build / "scan_cone.v"
    try:
        kept, total = scan_cone(args.netlist, args.top, [args.cells, *args.model], cone)
    except NetlistError as error:
        fail(str(error))
    print(f"scan: the scan cone keeps {kept} of {total} instances, in {cone}")

    sources = [args.cells, *args.model, str(cone), str(bench)]
    if args.simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "-j", str(args.threads), "--top-module", "scan_shift_tb",
                   "-Mdir", str(build / "obj"), "-o", "scan_shift", *sources]
        print("scan: building with Verilator")
        with open(build / "build.log", "w") as log:
            if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
                fail(f"Verilator could not build the bench, see {build / 'build.log'}")
        command = [str(build / "obj" / "scan_shift"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    else:
        (build / "files.f").write_text("\n".join(sources) + "\n")
        command = [*args.simulator.split(), "-f", str(build / "files.f"), "--top", "scan_shift_tb", "--timescale", "1ns/1ps"]
    print(f"scan: shifting in {args.simulator}")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail("the simulation did not end within 1,800 s")
    (build / "run.log").write_text(run.stdout + run.stderr)
    results = {}
    for line in run.stdout.splitlines():
        match = re.match(r"chain (\d+) (\d+) (\d+) (-?\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if run.returncode != 0 or len(results) != len(chains):
        fail(f"the run ended with {run.returncode} after reporting {len(results)} of {len(chains)} chains, see {build / 'run.log'}")

    # report each chain
    failed = 0
    for index, chain in enumerate(chains):
        length = len(flops[index])
        checked = passes * (shifts - length + 1)
        wrong_out, wrong_flops, first = results[index]
        where = f"{chain['label']} (scan_in[{chain['port']}]), {length} flops"
        if wrong_out == 0 and wrong_flops == 0:
            print(f"scan: PASS {where}, {checked} bits out after {length} shifts, every flop in its place after {passes} passes")
        else:
            failed += 1
            first_flop = f", first at position {first} ({flops[index][first]})" if first >= 0 else ""
            print(f"scan: FAIL {where}: {wrong_out} of {checked} bits out wrong, {wrong_flops} flops out of place in {passes} passes{first_flop}")
    print(f"scan: {len(chains) - failed} passed, {failed} failed")
    if failed:
        sys.exit(1)
    print("scan: PASS every chain shifts its pattern out after its length")


if __name__ == "__main__":
    main()
