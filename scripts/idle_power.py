#!/usr/bin/env python3
"""Idle standard-cell power against full load"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent
WRAPPER = SCRIPTS.parent / "tests" / "signoff" / "tpc_power_tb.sv"
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def fail(message):
    print(f"power: FAIL {message}")
    sys.exit(1)


def need(*paths):
    for path in paths:
        if not os.path.exists(path):
            fail(f"missing input {path}")


def run_all(jobs, timeout):
    """Run (command, log, environment) jobs side by side, and return each one's status and log text"""
    started = []
    for command, log, environment in jobs:
        handle = open(log, "w")
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                   env={**os.environ, **(environment or {})})
        started.append((process, handle, log))
    results = []
    for process, handle, log in started:
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            for other, _, _ in started:
                other.kill()
            fail(f"no end within {timeout} s, see {log}")
        handle.close()
        results.append((status, pathlib.Path(log).read_text(errors="replace")))
    return results


def run(command, log, timeout, environment=None):
    return run_all([(command, log, environment)], timeout)[0]


def build_verilator(sources, folder, threads, timeout):
    """A Verilator binary of the bench, kept while it is newer than every source"""
    folder.mkdir(parents=True, exist_ok=True)
    listing = "\n".join(str(pathlib.Path(source).resolve()) for source in sources) + "\n"
    binary = folder / "obj" / "power"
    if (binary.exists() and (folder / "files.f").exists() and (folder / "files.f").read_text() == listing
            and all(os.path.getmtime(source) < os.path.getmtime(binary) for source in sources)):
        print(f"power: {binary} is newer than its sources, kept")
        return binary
    (folder / "files.f").write_text(listing)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads), "--top-module", "tpc_power_tb",
               "-Mdir", str(folder / "obj"), "-o", "power",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "-f", str(folder / "files.f")]
    print(f"power: building the bench on the netlists with Verilator in {folder}")
    status, _ = run(command, folder / "build.log", timeout)
    if status != 0:
        fail(f"Verilator could not build the bench, see {folder / 'build.log'}")
    return binary


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}


def saif_window(path, start_ns, end_ns):
    """Make a Verilator SAIF count the window alone: its duration, and time
    at 0, run from the start of the run rather than of the dump."""
    start_ps = round(start_ns * 1000)
    duration = round((end_ns - start_ns) * 1000)
    text = path.read_text()
    text, count = re.subn(r"\(DURATION \d+\)", f"(DURATION {duration})", text, count=1)
    if count != 1:
        fail(f"no DURATION in {path}")
    text = re.sub(r"\(T0 (\d+)\)", lambda match: f"(T0 {max(0, int(match.group(1)) - start_ps)})", text)

    # Keep the bench's own scope alone: Verilator adds scopes of the
    # packages after it, which a SAIF reader takes for a second design.
    depth = 0
    inside = False
    kept = []
    for line in text.splitlines(keepends=True):
        if depth == 1 and line.lstrip().startswith("(INSTANCE"):
            if inside:
                break
            inside = True
        kept.append(line)
        depth += line.count("(") - line.count(")")
    path.write_text("".join(kept) + ")\n")


def vcd_window(path, start_ns, end_ns):
    """Check that a dump spans the window, since the power session takes its
    first and last times as the window's ends."""
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    header = ""
    first = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("#"):
                first = int(line[1:])
                break
            if len(header) < 4096:
                header += line
    scale = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", header)
    if not scale or scale.group(2) not in units or first is None:
        fail(f"{path} has no timescale or no time")
    tick_ns = int(scale.group(1)) * units[scale.group(2)]
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 65536))
        last = [int(value) for value in re.findall(rb"^#(\d+)\s*$", handle.read(), re.M)]
    if not last:
        fail(f"{path} has no time near its end")
    span = (first * tick_ns, last[-1] * tick_ns)
    if abs(span[0] - start_ns) > 0.1 or abs(span[1] - end_ns) > 0.1:
        fail(f"{path} spans {span[0]:.1f} to {span[1]:.1f} ns, not the window {start_ns:.1f} to {end_ns:.1f} ns")


def simulate(args, folder):
    """Activity of each window on the netlists, at the times that the netlists' own workload run gives"""
    sources = [*args.netlist_sources, *args.bench, WRAPPER]
    if args.simulator == "verilator":
        binary = build_verilator(sources, folder / "verilator", args.threads, args.timeout)
        launch = lambda plusargs, threads: [str(binary), "+verilator+quiet", *plusargs]
        kind = "saif"
    else:
        # The simulator leaves cells out of its dump, so the cell models go in
        # without `celldefine, or the dump would hold nets and no cell pins.
        cells = folder / "cells.v"
        cells.write_text("".join(line for line in open(args.netlist_sources[0])
                                 if not line.startswith(("`celldefine", "`endcelldefine"))))
        listing = folder / "files.f"
        listing.write_text("".join(f"{pathlib.Path(source).resolve()}\n" for source in [cells, *sources[1:]]))
        launch = lambda plusargs, threads: [*args.simulator.split(), "-f", str(listing), "--top", "tpc_power_tb",
                                            "--timescale", "1ns/1ps", "--threads", str(threads), *plusargs]
        kind = "vcd"

    print(f"power: workload run on the netlists in {args.simulator}")
    log = folder / "workload.log"
    status, text = run(launch(["+test=workload"], args.threads), log, args.timeout)
    found = figures(text)
    if status != 0 or not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"the workload run on the netlists did not pass, see {log}")
    for window, (start, end) in WINDOWS.items():
        if start not in found or end not in found or found[end] <= found[start]:
            fail(f"the workload run gives no {window} window (FIGURE {start} and {end})")
        print(f"power: {window} window {found[start]:.1f} to {found[end]:.1f} ns")

    # both windows side by side, each run ending with its window
    print("power: activity of both windows")
    jobs = []
    activities = {}
    for window, (start, end) in WINDOWS.items():
        activities[window] = folder / f"{window}.{kind}"
        activities[window].unlink(missing_ok=True)
        plusargs = ["+test=workload", f"+window_start_ns={found[start]}", f"+window_end_ns={found[end]}",
                    f"+activity={activities[window].resolve()}"]
        jobs.append((launch(plusargs, max(1, args.threads // 2)), folder / f"{window}_run.log", None))
    for (window, (start, end)), (status, text) in zip(WINDOWS.items(), run_all(jobs, args.timeout)):
        log = folder / f"{window}_run.log"
        opened = figures(text).get(start)
        if status != 0 or "POWER window closes" not in text or not activities[window].exists():
            fail(f"the netlist run did not reach the end of its {window} window, see {log}")
        if opened is None or abs(opened - found[start]) > 0.1:
            fail(f"the {window} window opens at {opened} ns in this run and at {found[start]} ns in the whole run, see {log}")
        if kind == "saif":
            saif_window(activities[window], found[start], found[end])
        else:
            vcd_window(activities[window], found[start], found[end])
        print(f"power: {window} activity in {activities[window]}")
    return activities


def section(text, name, log):
    match = re.search(r"^power: %s begins?\n(.*?)^power: %s ends?$" % (name, name), text, re.M | re.S)
    if not match:
        fail(f"no {name} in {log}")
    return match.group(1)


def power_groups(text, log):
    report = section(text, "report", log)
    found = {}
    for name in GROUPS:
        match = re.search(r"^%s\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s" % name, report, re.M)
        if not match:
            fail(f"no {name} row in the power report, see {log}")
        try:
            found[name] = float(match.group(4))
        except ValueError:
            fail(f"the {name} row of the power report reads {match.group(4)}, see {log}")
    return found


def annotation(text, log):
    """Pins by the source of their activity, and the share from the simulation"""
    lines = [line for line in section(text, "annotation", log).splitlines() if line.strip()]
    sources = {}
    for line in lines:
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if not match:
            fail(f"unread line in the activity annotation: {line!r}, see {log}")
        sources[match.group(1)] = int(match.group(2))
    total = sum(sources.values())
    if not total:
        fail(f"no pins in the activity annotation, see {log}")
    return sources, 100.0 * sum(sources.get(name, 0) for name in ("vcd", "saif")) / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default="verilator",
                        help="verilator, or a simulator command that takes -f, --top, --timescale and --threads")
    parser.add_argument("--netlist-sources", nargs="+", required=True, help="cell models first, macro models and netlists")
    parser.add_argument("--bench", nargs="+", required=True, help="the bench's files")
    parser.add_argument("--libs", nargs="+", required=True, help="Liberty at the power corner")
    parser.add_argument("--netlists", nargs=2, required=True, metavar=("SLICE", "TOP"))
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--routed", action="store_true", help="propagate the clocks through the built trees")
    parser.add_argument("--sdc", default="constraints/tpc_top.func.sdc")
    parser.add_argument("--limit", type=float, default=15.0, help="idle over full load, percent")
    parser.add_argument("--coverage", type=float, default=95.0, help="least share of pins with simulated activity, percent")
    parser.add_argument("--activity", action="append", default=[],
                        help="WINDOW=FILE, the activity of a window from an earlier run; both given, nothing is simulated")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds a run")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    folder = pathlib.Path(args.build)
    folder.mkdir(parents=True, exist_ok=True)
    need(*args.netlist_sources, *args.bench, *args.libs, *args.netlists, args.slice_spef, args.top_spef, args.sdc, WRAPPER)
    given = dict(item.split("=", 1) for item in args.activity)
    if set(given) - set(WINDOWS):
        fail(f"unknown window in --activity: {', '.join(sorted(set(given) - set(WINDOWS)))}")
    need(*given.values())
    if set(given) == set(WINDOWS):
        print("power: activity from earlier runs: " + ", ".join(f"{window} {path}" for window, path in given.items()))
        activities = {window: pathlib.Path(path) for window, path in given.items()}
    else:
        activities = simulate(args, folder)

    # one power session a window, side by side
    print("power: power of both windows at the typical corner")
    jobs = []
    for window, activity in activities.items():
        jobs.append((["sta", "-no_init", "-no_splash", "-threads", str(max(1, args.threads // 2)), "-exit",
                      str(SCRIPTS / "window_power.tcl")], folder / f"{window}_power.log",
                     {"POWER_LIBS": " ".join(args.libs), "POWER_NETLISTS": " ".join(args.netlists),
                      "POWER_ROUTED": "1" if args.routed else "0", "POWER_SDC": args.sdc,
                      "POWER_SLICE_SPEF": args.slice_spef, "POWER_TOP_SPEF": args.top_spef,
                      "POWER_SCOPE": "tpc_power_tb/bench/dut", "POWER_ACTIVITY": str(activity)}))
    results = {}
    for (window, _), (status, text), (_, log, _) in zip(activities.items(), run_all(jobs, args.timeout), jobs):
        if status != 0 or re.search(r"^Error", text, re.M):
            fail(f"the power session of the {window} window ended with {status} or an error, see {log}")
        # SPEF lines that name a pin or net the netlist lacks mean the
        # parasitics were extracted from another netlist.
        misfits = len(re.findall(r"^Warning 16(?:48|50|51): ", text, re.M))
        if misfits:
            fail(f"{misfits} lines of the parasitics name pins or nets that the netlists lack, see {log}")
        wires = section(text, "parasitics", log)
        drivers = [re.search(r"^Found (\d+) %sunannotated drivers" % kind, wires, re.M) for kind in ("", "partially ")]
        if not all(drivers):
            fail(f"no parasitic annotation summary in {log}")
        print(f"power: {window}: {drivers[0].group(1)} drivers without parasitics, {drivers[1].group(1)} partly annotated")
        groups = power_groups(text, log)
        sources, coverage = annotation(text, log)
        print(f"power: {window}: {coverage:.1f}% of the pins have simulated activity "
              f"({', '.join(f'{name} {count}' for name, count in sources.items())})")
        if coverage < args.coverage:
            fail(f"the {window} window gives activity to {coverage:.1f}% of the pins, under {args.coverage:g}%")
        results[window] = groups

    # standard cells alone: the SRAMs and the PLL are macros
    cells = {window: groups["Total"] - groups["Macro"] - groups["Pad"] for window, groups in results.items()}
    for window, groups in results.items():
        largest = max(("Clock", "Sequential", "Combinational"), key=lambda name: groups[name])
        print(f"power: {window}: standard cells {1e3 * cells[window]:.3f} mW (clock {1e3 * groups['Clock']:.3f}, "
              f"sequential {1e3 * groups['Sequential']:.3f}, combinational {1e3 * groups['Combinational']:.3f}; "
              f"{largest.lower()} the largest), macros {1e3 * groups['Macro']:.3f} mW")
    if cells["load"] <= 0:
        fail("no standard-cell power under full load")
    share = 100.0 * cells["idle"] / cells["load"]
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"power: {verdict} idle standard-cell power {1e3 * cells['idle']:.3f} mW is {share:.1f}% of full load "
          f"{1e3 * cells['load']:.3f} mW (at most {args.limit:g}%)")
    print("power: an estimate, at the typical corner, with the abstract views of the SRAMs and the PLL")
    print(f"power: {1 if verdict == 'PASS' else 0} passed, {0 if verdict == 'PASS' else 1} failed")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
