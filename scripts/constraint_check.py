#!/usr/bin/env python3
"""Constraints of the routed top against the specification's limits

Reads the top flat with its four slices in each mode, as the flat timing
does, and judges what scripts/constraint_check.tcl reports:

- clocks: each clock of the limits exists in its modes with the specified
  period, at least the specified setup and hold uncertainty, and every
  clock with a source is propagated; no register lacks a clock or has two;
- port budgets: every port delay that the SDC sets is no easier than the
  limits' rule for that port (max at least the rule's, min at most), each
  input has the rule's driving cell and each output at least its load;
- exceptions: each has a comment on the line above it in the SDC, names its ends, and
  matches a path while no exception is applied;
- constrained: with every exception applied, the timer reports no port
  without a delay, no register without a clock or with two, no loop and no
  unexpanded generated clock, other than pins that the mode's constants
  hold and ports that a set_max_delay bounds;
- endpoints: neither check_setup nor the path search into the output ports
  finds an unconstrained endpoint, other than those whose every path ends
  on a set_max_delay and clock outputs, and every register sees the clock
  edge it acts on;
- clock output: core_clk_out is a generated clock of the core test mux
  output and has no port delay.

It does not judge derates, whether the budgets follow the clock tree, or
whether any setting helps the layout; those remain open with the
sign-off's own audit.
"""
import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from flat_timing import libraries, need, run  # noqa: E402

SCRIPTS = pathlib.Path(__file__).resolve().parent
# The core test mux passes core_clk in functional mode and test_clk in shift
# mode, and its output starts from both clocks and the select.
CLOCK_OUTPUT = "core_clk_out"
CLOCK_OUTPUT_MASTERS = {"func": "core_clk", "shift": "test_clk"}
CLOCK_OUTPUT_STARTS = {"test_clk", "test_mode", "u_pll/clk_out"}
EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing")


def fail(message):
    print(f"constraints: FAIL {message}")
    sys.exit(1)


def reasons(sdc):
    """Exception lines of the SDC whose line above is not a comment."""
    missing = []
    above = ""
    for number, line in enumerate(pathlib.Path(sdc).read_text().splitlines(), 1):
        text = line.strip()
        if text and text.split()[0] in EXCEPTIONS and not above.startswith("#"):
            missing.append(f"{sdc}:{number}")
        above = text
    return missing


def in_mode(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def judge(mode, text, limits, sdc):
    findings = []
    clocks = {}
    for name, period, virtual, propagated in re.findall(
            r"^cc: clock (\S+) period (\S+) virtual (\d) propagated (\d)", text, re.M):
        clocks[name] = (float(period), virtual == "1", propagated == "1")
    uncertainty = {}
    for name, side, value in re.findall(r"^cc: uncertainty (\S+) (\S+) (\S+)", text, re.M):
        for each in (("setup", "hold") if side == "both" else (side,)):
            uncertainty[(name, each)] = float(value)

    # clocks
    for clock in limits["timing"].get("clock", []):
        if not in_mode(clock, mode):
            continue
        name = clock["name"]
        if name not in clocks:
            findings.append(f"clock {name} of the limits is not defined")
            continue
        period = clocks[name][0]
        if abs(period - 1000 * clock["period_ns"]) > 1e-3:
            findings.append(f"clock {name} period {period:g} ps, limits {1000 * clock['period_ns']:g} ps")
        low, high = (1000 * value for value in clock["uncertainty_ns"])
        for side, least in (("setup", high), ("hold", low)):
            value = uncertainty.get((name, side))
            if value is None or value < least - 1e-6:
                findings.append(f"clock {name} {side} uncertainty {value} ps, limits at least {least:g} ps")
    for name, (period, virtual, propagated) in clocks.items():
        if not virtual and not propagated:
            findings.append(f"clock {name} is not propagated")

    # port budgets, drivers and loads
    rules = [rule for rule in limits["timing"].get("port", []) if in_mode(rule, mode)]

    def rule_of(port):
        base = port.split("[")[0]
        for rule in rules:
            if fnmatch.fnmatchcase(port, rule["name"]) or fnmatch.fnmatchcase(base, rule["name"]):
                return rule
        return None

    delays = {}
    for kind, port, side, value, clock in re.findall(
            r"^cc: (input_delay|output_delay) (\S+) (\S+) (\S+) (\S+)", text, re.M):
        for each in (("max", "min") if side == "both" else (side,)):
            delays[(kind, port, each)] = (float(value), clock)
    checked = 0
    for (kind, port, side), (value, clock) in sorted(delays.items()):
        rule = rule_of(port)
        if rule is None:
            continue
        way = kind.split("_")[0]
        if f"{way}_ns" in rule:
            bound = 1000 * rule[f"{way}_ns"][0 if side == "min" else 1]
        elif f"{way}_pct" in rule:
            period = clocks.get(clock, (None,))[0]
            if period is None:
                findings.append(f"{kind} on {port} counts from {clock}, which has no period")
                continue
            bound = period * rule[f"{way}_pct"][0 if side == "min" else 1] / 100
        else:
            continue
        checked += 1
        if side == "max" and value < bound - 1e-6:
            findings.append(f"{kind} -max {value:g} ps on {port}, easier than the limits' {bound:g} ps")
        if side == "min" and value > bound + 1e-6:
            findings.append(f"{kind} -min {value:g} ps on {port}, easier than the limits' {bound:g} ps")
    drivers = dict(re.findall(r"^cc: driver (\S+) (\S+)", text, re.M))
    loads = {port: float(value) for port, value in re.findall(r"^cc: load (\S+) (\S+)", text, re.M)}
    held = set(re.findall(r"^cc: held (\S+)", text, re.M))
    for port, cell in drivers.items():
        rule = rule_of(port)
        if rule and "driver" in rule and cell != rule["driver"]:
            findings.append(f"input {port} driven by {cell}, limits {rule['driver']}")
    for port, value in loads.items():
        rule = rule_of(port)
        if rule and "load_ff" in rule and value < rule["load_ff"] - 1e-9:
            findings.append(f"output {port} load {value:g} fF, limits {rule['load_ff']:g} fF")
    for port in re.findall(r"^cc: port input (\S+)", text, re.M):
        if port not in drivers and port not in held and port not in clocks:
            findings.append(f"input {port} has no driving cell")
    for port in re.findall(r"^cc: port output (\S+)", text, re.M):
        if port not in loads:
            findings.append(f"output {port} has no load")

    # exceptions
    for where in reasons(sdc):
        findings.append(f"exception without a reason above it at {where}")
    exceptions = re.findall(r"^cc: exception (\d+) (\S+) (.*)$", text, re.M)
    for number, command, rest in exceptions:
        match = re.match(r"paths (\S+) named (\d+) (.*)", rest)
        if not match:
            findings.append(f"exception {number} {command} could not be read: {rest}")
            continue
        paths, named, words = match.groups()
        if named == "0":
            findings.append(f"exception {number} {command} {words} names no ends (a blanket)")
        elif paths == "0":
            findings.append(f"exception {number} {command} {words} matches no path")

    # constrained
    bounded = set(re.findall(r"^cc: bounded \S+ (\S+)", text, re.M))
    clock_ports = set(re.findall(r"^cc: clock_port (\S+) \S+", text, re.M))
    loose = 0
    for kind, label, is_held in re.findall(r"^cc: unconstrained (\S+) (\S+) held (\d)", text, re.M):
        if is_held == "1":
            continue
        if kind in ("input_delay", "output_delay") and label in bounded:
            continue
        if kind == "output_delay" and label in clock_ports:
            continue
        loose += 1
        if loose <= 20:
            findings.append(f"unconstrained {kind} {label}")
    if loose > 20:
        findings.append(f"{loose - 20} more unconstrained pins")

    # endpoints
    listed = re.search(r"^cc: check_setup listed (\d+) unconstrained endpoints", text, re.M)
    asked = re.search(r"^cc: path search asked (\d+) output ports", text, re.M)
    registers = re.search(r"^cc: registers timed (\d+) untimed (\d+)", text, re.M)
    if not (listed and asked and registers):
        findings.append("the endpoint queries did not report")
        return findings, "endpoints not judged"
    kinds = {}
    open_ends = []
    for query, label, kind in re.findall(r"^cc: endpoint (\S+) (\S+) (\S+)", text, re.M):
        kinds.setdefault(kind, set()).add(label)
        if kind not in ("bounded", "clock_output"):
            open_ends.append(f"{kind} endpoint {label} ({query})")
    findings += open_ends[:20]
    if len(open_ends) > 20:
        findings.append(f"{len(open_ends) - 20} more unconstrained endpoints")
    timed, untimed = int(registers.group(1)), int(registers.group(2))
    for pin in re.findall(r"^cc: untimed (\S+)", text, re.M)[:20]:
        findings.append(f"register clock pin {pin} sees no clock edge that it acts on")
    if untimed > 20:
        findings.append(f"{untimed - 20} more registers untimed")
    if timed == 0:
        findings.append("no register is timed")

    # clock output
    master = CLOCK_OUTPUT_MASTERS.get(mode)
    generated = [fields for fields in re.findall(r"^cc: generated (\S+) source (\S+) master (\S+) on (\S+)", text, re.M)
                 if fields[0] == CLOCK_OUTPUT]
    starts = {source: set(rest.split()) for source, rest in re.findall(r"^cc: source_starts (\S+) ?(.*)$", text, re.M)}
    if len(generated) != 1:
        findings.append(f"{CLOCK_OUTPUT} is created {len(generated)} times as a generated clock, not once")
        source = "-"
    else:
        _, source, given, target = generated[0]
        if target != CLOCK_OUTPUT:
            findings.append(f"{CLOCK_OUTPUT} is created on {target}, not on its port")
        if given != master:
            findings.append(f"{CLOCK_OUTPUT} follows {given}, not {master}")
        if starts.get(source) != CLOCK_OUTPUT_STARTS:
            findings.append(f"{CLOCK_OUTPUT} source {source} starts from {' '.join(sorted(starts.get(source, [])))}, "
                            f"not from the core test mux inputs {' '.join(sorted(CLOCK_OUTPUT_STARTS))}")
    if CLOCK_OUTPUT not in clock_ports:
        findings.append(f"the timer has no clock on the port {CLOCK_OUTPUT}")
    port_delays = [f"{kind} -{side} {value:g} ps" for (kind, port, side), (value, clock) in sorted(delays.items())
                   if port == CLOCK_OUTPUT]
    for delay in port_delays:
        findings.append(f"{delay} on {CLOCK_OUTPUT}")

    summary = (f"{len(clocks)} clocks, {checked} port delays against the limits, {len(exceptions)} exceptions, "
               f"{len(bounded)} ports bounded by set_max_delay; check_setup listed {listed.group(1)} unconstrained "
               f"endpoints, {len(kinds.get('bounded', ()))} of them bounded by set_max_delay alone and "
               f"{len(kinds.get('clock_output', ()))} clock outputs ({' '.join(sorted(kinds.get('clock_output', ())))}), "
               f"the path search asked {asked.group(1)} output ports; {timed} of {timed + untimed} registers timed; "
               f"{CLOCK_OUTPUT} generated from {source} ({master}) with {len(port_delays) or 'no'} port delays")
    return findings, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pll-views", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--sdc", default="constraints/tpc_top.{mode}.sdc")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    need(args.limits, args.top_netlist, args.slice_netlist)
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    failed = 0
    for mode in args.modes.split(","):
        sdc = args.sdc.format(mode=mode)
        libs = libraries(args.platform, args.pll_views, "SS", build / "liberty")
        need(sdc, *libs)
        log = build / f"{mode}.log"
        text = run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                    str(SCRIPTS / "constraint_check.tcl")],
                   {"CC_MODE": mode, "CC_LIBS": " ".join(libs), "CC_SDC": sdc,
                    "CC_NETLISTS": f"{args.slice_netlist} {args.top_netlist}"}, str(log), 3600)
        if not re.search(r"^cc: end$", text, re.M):
            fail(f"{mode}: the session did not reach its end, see {log}")
        findings, summary = judge(mode, text, limits, sdc)
        for finding in findings:
            print(f"constraints: {mode}: {finding}")
        failed += bool(findings)
        endpoints = build / f"{mode}.endpoints.rpt"
        endpoints.write_text("".join(f"{query} {label} {kind}\n" for query, label, kind in
                                     re.findall(r"^cc: endpoint (\S+) (\S+) (\S+)", text, re.M)))
        print(f"constraints: {'PASS' if not findings else 'FAIL'} {mode}: {summary}; "
              f"{len(findings)} findings; endpoints in {endpoints}, log {log}")
    print(f"constraints: {'FAIL' if failed else 'PASS'}, {failed} of {len(args.modes.split(','))} modes failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
