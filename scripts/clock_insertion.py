#!/usr/bin/env python3
"""Core clock insertion from the clock output, at each corner"""

import argparse
import csv
import os
import pathlib
import re
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
from flat_timing import libraries  # noqa: E402

COLUMNS = ["corner", "group", "registers", "clock_out_ps", "mean_ps", "insertion_ps", "wire_ps", "cell_ps",
           "wire_pct", "cell_pct", "min_ps", "max_ps", "sd_ps", "branch_out_wire_ps", "branch_out_cell_ps", "branch"]


def fail(message):
    print(f"insertion: FAIL {message}")
    sys.exit(1)


def need(*paths):
    for path in paths:
        if not os.path.exists(path):
            fail(f"missing input {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pll-views", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{corner} for a corner's own extraction")
    parser.add_argument("--slice-spef", required=True, help="{corner} for a corner's own extraction")
    parser.add_argument("--sdc", default="constraints/tpc_top.func.sdc")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--clock-out", default="core_clk_out", help="port or pin that the neighbours' trees start from")
    parser.add_argument("--label", required=True, help="build folder named in the table")
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    corners = args.corners.split(",")

    # every corner's files before the first session
    inputs = {}
    for corner in corners:
        inputs[corner] = {"libs": libraries(args.platform, args.pll_views, corner),
                          "top_spef": args.top_spef.format(corner=corner),
                          "slice_spef": args.slice_spef.format(corner=corner)}
        need(args.top_netlist, args.slice_netlist, args.sdc, inputs[corner]["top_spef"],
             inputs[corner]["slice_spef"], *inputs[corner]["libs"])

    rows = []
    for corner in corners:
        log = build / f"{corner}.log"
        print(f"insertion: {corner} in sta, log {log}")
        environment = {"INSERTION_CORNER": corner, "INSERTION_CLOCK_OUT": args.clock_out,
                       "INSERTION_LIBS": " ".join(inputs[corner]["libs"]),
                       "INSERTION_NETLISTS": f"{args.slice_netlist} {args.top_netlist}",
                       "INSERTION_SLICE_SPEF": inputs[corner]["slice_spef"],
                       "INSERTION_TOP_SPEF": inputs[corner]["top_spef"], "INSERTION_SDC": args.sdc}
        command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                   str(SCRIPTS / "clock_insertion.tcl")]
        with open(log, "w") as handle:
            try:
                process = subprocess.Popen(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                           stderr=subprocess.STDOUT, text=True)
                for line in process.stdout:
                    handle.write(line)
                    if line.startswith("insertion: ") and " result " not in line:
                        print(line, end="", flush=True)
                status = process.wait(timeout=3600)
            except subprocess.TimeoutExpired:
                process.kill()
                fail(f"{corner}: no end within an hour, see {log}")
        text = log.read_text()
        if status != 0 or re.search(r"^Error", text, re.M):
            fail(f"{corner}: the session ended with {status} or an error, see {log}")
        found = re.findall(r"^insertion: result (\S+) (\S+) (\d+)((?: \S+){10}) (\S+)$", text, re.M)
        if not found:
            fail(f"{corner}: no result in {log}")
        for _, group, count, figures, branch in found:
            clock_out, mean, insertion, wire, cell, out_wire, out_cell, low, high, deviation = map(float, figures.split())
            rows.append([corner, group, int(count), clock_out, mean, insertion, wire, cell,
                         100 * wire / insertion, 100 * cell / insertion, low, high, deviation, out_wire, out_cell, branch])

    groups = {row[1] for row in rows}
    for corner in corners:
        missing = groups - {row[1] for row in rows if row[0] == corner}
        if missing:
            fail(f"{corner}: no result for {' '.join(sorted(missing))}")

    extraction = "each corner's extraction" if "{corner}" in args.top_spef + args.slice_spef else \
        "one extraction at every corner"
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Core clock insertion from {args.clock_out} to the mean clock arrival at the port registers, "
                     f"flat timing of the routed levels in {args.label} (functional SDC, propagated clocks, "
                     f"{extraction}); estimates, since the SRAMs and the PLL have abstract views\n")
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow(row[:3] + [f"{value:.1f}" for value in row[3:15]] + row[15:])

    print(f"insertion: {'corner':<6} {'group':<15} {'regs':>5} {'out':>7} {'mean':>7} {'insert':>7} "
          f"{'wire':>6} {'cell':>6} {'min':>6} {'max':>6} {'sd':>5}")
    for row in rows:
        print(f"insertion: {row[0]:<6} {row[1]:<15} {row[2]:>5} {row[3]:>7.1f} {row[4]:>7.1f} {row[5]:>7.1f} "
              f"{row[8]:>5.1f}% {row[9]:>5.1f}% {row[10]:>+6.1f} {row[11]:>+6.1f} {row[12]:>5.1f}")
    print(f"insertion: wrote {args.out}; figures in ps, estimates on the abstract SRAM and PLL views")


if __name__ == "__main__":
    main()
