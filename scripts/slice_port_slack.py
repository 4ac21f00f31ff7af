#!/usr/bin/env python3
"""Slack through the slice pins in flat timing, beside the slice's budgets"""

import argparse
import collections
import csv
import os
import pathlib
import re
import subprocess
import sys
import tomllib

SCRIPTS = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
from flat_timing import libraries  # noqa: E402

INSTANCES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
CHECKS = {"setup": ("SS", "max"), "hold": ("FF", "min")}
COLUMNS = ["instance", "port", "direction", "bits", "budget", "budget_max_ps", "budget_min_ps",
           "setup_ss_ps", "setup_bit", "setup_from", "setup_to", "setup_bits_reached",
           "hold_ff_ps", "hold_bit", "hold_from", "hold_to", "hold_bits_reached", "note"]
# commands that would change a port's budget or take its paths away
WATCHED = ("set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
           "set_multicycle_path", "set_case_analysis", "set_disable_timing", "create_clock")


def fail(message):
    print(f"slack: FAIL {message}")
    sys.exit(1)


def need(*paths):
    for path in paths:
        if not os.path.exists(path):
            fail(f"missing input {path}")


def slice_ports(path):
    """{bit: direction} of the slice module, in the netlist's order"""
    text = pathlib.Path(path).read_text()
    match = re.search(r"^module\s+tpc_slice\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path}: no module tpc_slice")
    ports = {}
    for kind, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                             match.group(2), re.M):
        for name in (item.strip() for item in names.split(",")):
            if high:
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if not ports:
        fail(f"{path}: tpc_slice has no ports")
    return ports


def port_of(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def matching(pattern, ports):
    """Bits whose port or own name the get_ports pattern matches"""
    expression = re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + r"\Z")
    return [bit for bit in ports if expression.match(port_of(bit)) or expression.match(bit)]


def statements(path):
    """Commands of an SDC with their first line, continued while a bracket or brace is open"""
    found = []
    command = ""
    start = 0
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not command and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not command:
            start = number
        command += " " + line.strip()
        if command.count("[") == command.count("]") and command.count("{") == command.count("}"):
            found.append((start, command.strip()))
            command = ""
    if command:
        fail(f"{path}:{start}: unclosed command")
    return found


def budgets(path, ports):
    """Each bit's budget in the slice's SDC, later commands taking over as in the timer"""
    variables = {}
    budget = collections.defaultdict(dict)

    def objects(text, line, direction=""):
        variable = re.fullmatch(r"\$(\w+)", text)
        if variable:
            if variable.group(1) not in variables:
                fail(f"{path}:{line}: ${variable.group(1)} is not a set of ports")
            patterns = variables[variable.group(1)]
        else:
            query = re.fullmatch(r"\[get_ports \{?([^{}\[\]]+)\}?\]", text)
            if not query:
                fail(f"{path}:{line}: unread object {text}")
            patterns = query.group(1).split()
        bits = []
        for pattern in patterns:
            found = matching(pattern, ports)
            if direction:
                found = [bit for bit in found if ports[bit] == direction]
            if not found:
                kind = f"{direction} port" if direction else "port"
                fail(f"{path}:{line}: the budget names {pattern}, which no {kind} of tpc_slice matches")
            bits += found
        return bits

    for line, command in statements(path):
        name = command.split()[0]
        assigned = re.fullmatch(r"set (\w+) \[get_ports \{?([^{}\[\]]+)\}?\]", command)
        if assigned:
            variables[assigned.group(1)] = assigned.group(2).split()
            continue
        if name not in WATCHED:
            continue
        delay = re.fullmatch(r"set_(input|output)_delay \{\*\}\$\w+ -(max|min) (-?[\d.]+) (\$\w+|\[get_ports [^\]]+\])",
                             command)
        bound = re.fullmatch(r"set_max_delay ([\d.]+) (?:-ignore_clock_latency )?-(from|to) (\[get_ports [^\]]+\])",
                             command)
        case = re.fullmatch(r"set_case_analysis (\S+) (\[get_ports [^\]]+\])", command)
        clock = re.fullmatch(r"create_clock -name (\S+) -period \S+ (\[get_ports [^\]]+\])", command)
        if delay:
            direction, side, value, target = delay.groups()
            for bit in objects(target, line, direction):
                budget[bit]["delay"] = f"{direction} delay"
                budget[bit][side] = float(value)
        elif bound:
            value, side, target = bound.groups()
            for bit in objects(target, line):
                budget[bit]["delay"] = f"bound {side} the pin"
                budget[bit]["max"] = float(value)
        elif case:
            for bit in objects(case.group(2), line):
                budget[bit]["case"] = case.group(1)
        elif clock:
            for bit in objects(clock.group(2), line):
                budget[bit]["clock"] = clock.group(1)
        else:
            fail(f"{path}:{line}: unread constraint: {command}")
    return budget


def unread_inputs(path, ports):
    config = tomllib.loads(pathlib.Path(path).read_text())
    names = set()
    for item in config.get("allow", []):
        if item.get("what") == "unread_input":
            names.update(item.get("names", []))
    unknown = sorted(names - set(ports))
    if unknown:
        fail(f"{path}: unread inputs that tpc_slice lacks: {' '.join(unknown)}")
    return names


def session(check, args, build):
    corner, delay = CHECKS[check]
    libs = libraries(args.platform, args.pll_views, corner)
    log = build / f"{check}_{corner}.log"
    print(f"slack: {check} at {corner} in sta, log {log}")
    environment = {"PORT_SLACK_CORNER": corner, "PORT_SLACK_DELAY": delay, "PORT_SLACK_LIBS": " ".join(libs),
                   "PORT_SLACK_NETLISTS": f"{args.slice_netlist} {args.top_netlist}",
                   "PORT_SLACK_INSTANCES": " ".join(INSTANCES), "PORT_SLACK_SKIP": " ".join(args.skip),
                   "PORT_SLACK_SLICE_SPEF": args.slice_spef, "PORT_SLACK_TOP_SPEF": args.top_spef,
                   "PORT_SLACK_SDC": args.top_sdc}
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               str(SCRIPTS / "slice_port_slack.tcl")]
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                handle.write(line)
                if line.startswith("slack: ") and not line.startswith("slack: bit "):
                    print(line, end="", flush=True)
            status = process.wait(timeout=3600)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"{check}: no end within an hour, see {log}")
    text = log.read_text()
    if status != 0 or re.search(r"^Error", text, re.M) or not re.search(r"^slack: done$", text, re.M):
        fail(f"{check}: the session ended with {status}, an error or before its end, see {log}")
    bits = {}
    for instance, bit, direction, loads, reached in re.findall(
            r"^slack: bit (\S+) (\S+) (\S+) loads (\d+) reached ([01])$", text, re.M):
        bits[instance, bit] = (direction, int(loads), reached == "1")
    worst = {}
    for instance, port, direction, count, slack, bit, start, end in re.findall(
            r"^slack: port (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        worst[instance, port] = (direction, int(count), None if slack == "none" else float(slack), bit, start, end)
    return bits, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--pll-views", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--top-sdc", default="constraints/tpc_top.func.sdc")
    parser.add_argument("--slice-sdc", default="constraints/tpc_slice.func.sdc", help="the slice's budgets")
    parser.add_argument("--slice-config", default="signoff/tpc_slice.toml", help="the slice's unread inputs")
    parser.add_argument("--unloaded", nargs="*", default=[], help="slice outputs or bits that the top does not read")
    parser.add_argument("--checks", default="setup,hold")
    parser.add_argument("--label", required=True, help="build folder named in the table")
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    checks = args.checks.split(",")
    if set(checks) - set(CHECKS):
        fail(f"unknown check in {args.checks}")

    # every input before the first session
    need(args.top_netlist, args.slice_netlist, args.top_spef, args.slice_spef, args.top_sdc, args.slice_sdc,
         args.slice_config)
    for check in checks:
        need(*libraries(args.platform, args.pll_views, CHECKS[check][0]))
    ports = slice_ports(args.slice_netlist)
    budget = budgets(args.slice_sdc, ports)
    unread = unread_inputs(args.slice_config, ports)
    missing = [name for name in args.unloaded if not any(name in (bit, port_of(bit)) for bit in ports)]
    if missing:
        fail(f"unloaded outputs that tpc_slice lacks: {' '.join(missing)}")
    unloaded = {bit for bit in ports for name in args.unloaded if name in (bit, port_of(bit))}
    if any(ports[bit] != "output" for bit in unloaded):
        fail(f"unloaded names an input: {' '.join(args.unloaded)}")
    args.skip = sorted({port_of(bit) for bit in ports if "clock" in budget[bit]})
    print(f"slack: {len(ports)} pins of tpc_slice, {sum('delay' in item for item in budget.values())} with a budget "
          f"in {args.slice_sdc}, clock {' '.join(args.skip)}, {len(unread)} unread")

    # where a path must pass: a budget on that side, a live pin that the slice reads
    def expected(bit, check):
        item = budget[bit]
        if "case" in item or "clock" in item or bit in unread or bit in unloaded:
            return False
        return ("max" if check == "setup" else "min") in item

    results = {}
    misses = []
    for check in checks:
        bits, worst = session(check, args, build)
        for instance in INSTANCES:
            for bit, direction in ports.items():
                port = port_of(bit)
                if port in args.skip:
                    continue
                if (instance, bit) not in bits:
                    fail(f"{check}: no result for {instance}/{bit}")
                if (instance, port) not in worst:
                    fail(f"{check}: no worst path for {instance}/{port}")
                if bits[instance, bit][0] != direction:
                    fail(f"{check}: {instance}/{bit} is an {bits[instance, bit][0]} in the flat netlist")
                loads = bits[instance, bit][1]
                if expected(bit, check) and not bits[instance, bit][2]:
                    misses.append(f"no {check} path through {instance}/{bit} ({loads} loads beyond the pin)")
                if (bit in unread or bit in unloaded) and loads:
                    fail(f"{instance}/{bit} is listed as unread or unloaded, but has {loads} loads beyond the pin")
            for port in {port_of(bit) for bit in ports} - set(args.skip):
                slack = worst[instance, port][2]
                reached = [bit for bit in ports if port_of(bit) == port and bits[instance, bit][2]]
                if (slack is None) != (not reached):
                    fail(f"{check}: the path search and the pins disagree on {instance}/{port}: "
                         f"worst {slack}, {len(reached)} bits reached")
        results[check] = (bits, worst)

    rows = []
    for instance in INSTANCES:
        seen = []
        for bit in ports:
            if port_of(bit) not in seen:
                seen.append(port_of(bit))
        for port in seen:
            members = [bit for bit in ports if port_of(bit) == port]
            kinds = {tuple(sorted(budget[bit].items())) for bit in members}
            if len(kinds) != 1:
                fail(f"{args.slice_sdc}: the bits of {port} take different budgets")
            item = budget[members[0]]
            if "case" in item:
                kind = f"case {item['case']}"
            elif "clock" in item:
                kind = f"clock {item['clock']}"
            elif "delay" in item:
                kind = item["delay"]
            else:
                fail(f"{args.slice_sdc}: {port} has no budget")
            row = [instance, port, ports[members[0]], len(members), kind, item.get("max", ""), item.get("min", "")]
            for check in ("setup", "hold"):
                if check not in results or port in args.skip:
                    row += ["", "", "", "", ""]
                    continue
                bits, worst = results[check]
                _, _, slack, worst_bit, start, end = worst[instance, port]
                reached = sum(bits[instance, bit][2] for bit in members)
                if slack is None:
                    row += ["", "", "", "", reached]
                else:
                    row += [f"{slack:.1f}", worst_bit, start, end, reached]
            notes = []
            if any(bit in unread for bit in members):
                notes.append("unread in the slice: " + " ".join(bit for bit in members if bit in unread))
            if any(bit in unloaded for bit in members):
                notes.append("unread in the top: " + " ".join(bit for bit in members if bit in unloaded))
            row.append("; ".join(notes))
            rows.append(row)

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Worst slack through each slice pin in flat timing of the routed levels in {args.label} "
                     f"(functional SDC, propagated clocks, setup at SS and hold at FF), beside the slice's budgets in "
                     f"{args.slice_sdc}; estimates, since the SRAMs and the PLL have abstract views\n")
        writer = csv.writer(handle)
        writer.writerow(COLUMNS)
        writer.writerows(rows)

    # worst of the four slices for each port
    print(f"slack: {'port':<18} {'dir':<6} {'bits':>4} {'budget':<22} {'max':>6} {'min':>6} {'setup SS':>9} "
          f"{'slice':<8} {'hold FF':>8} {'slice':<8}")
    for port in dict.fromkeys(row[1] for row in rows):
        group = [row for row in rows if row[1] == port]
        first = group[0]
        line = f"slack: {port:<18} {first[2]:<6} {first[3]:>4} {first[4]:<22} {first[5]!s:>6} {first[6]!s:>6}"
        for column in (7, 12):
            timed = [row for row in group if row[column] != ""]
            if timed:
                low = min(timed, key=lambda row: float(row[column]))
                line += f" {float(low[column]):>+9.1f} {low[0]:<8}"
            else:
                line += f" {'-':>9} {'':<8}"
        print(line.rstrip())
    print(f"slack: wrote {args.out}; figures in ps, estimates on the abstract SRAM and PLL views")

    if misses:
        for miss in misses:
            print(f"slack: {miss}")
        fail(f"{len(misses)} pins without a path where their budget expects one")
    print(f"slack: every pin with a budget has its paths ({', '.join(checks)})")


if __name__ == "__main__":
    main()
