#!/usr/bin/env python3
"""Static drop summed over the levels"""

import argparse
import json
import os
import re
import sys


def fail(message):
    print(f"ir: FAIL {message}")
    sys.exit(1)


def drops(name, path):
    """Drop of each supply net in percent, from a sign-off report"""
    if not os.path.exists(path):
        fail(f"{name}: no sign-off report {path}")
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{name}: the report {path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if not match:
            fail(f"{name}: cannot read the drop of {item['name']} in {path}: {item.get('text')!r}")
        found[item["name"][len("drop/"):]] = float(match.group(1))
    if not found:
        fail(f"{name}: the ir check in {path} gives no drop ({check.get('status')})")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=REPORT, the sign-off report.json of a level")
    parser.add_argument("--core", default="VDD,VSS", help="core rails, present at every level")
    parser.add_argument("--core-limit", type=float, default=3.0)
    parser.add_argument("--pll", default="VDD_PLL,VSS_PLL", help="PLL rails, at the top alone")
    parser.add_argument("--pll-limit", type=float, default=2.0)
    args = parser.parse_args()

    levels = []
    for item in args.level:
        name, path = item.split("=", 1)
        levels.append((name, drops(name, path)))
        print(f"ir: {name}: " + ", ".join(f"{net} {value:.3f}%" for net, value in sorted(levels[-1][1].items())) + f" (from {path})")

    failed = 0
    checks = 0

    # core rails add up over the levels, since the slice's rails hang off the top's
    for net in filter(None, args.core.split(",")):
        missing = [name for name, found in levels if net not in found]
        if missing:
            fail(f"{net}: no drop at {' '.join(missing)}")
        total = sum(found[net] for _, found in levels)
        parts = " + ".join(f"{found[net]:.3f}% at {name}" for name, found in levels)
        verdict = "PASS" if total <= args.core_limit else "FAIL"
        failed += verdict == "FAIL"
        checks += 1
        print(f"ir: {verdict} {net}: {total:.3f}% ({parts}, at most {args.core_limit:g}%)")

    # the PLL rails reach the PLL alone, from the top's own bumps
    for net in filter(None, args.pll.split(",")):
        found = [(name, values[net]) for name, values in levels if net in values]
        if len(found) != 1:
            fail(f"{net}: expected at one level, found at {len(found)}")
        name, value = found[0]
        verdict = "PASS" if value <= args.pll_limit else "FAIL"
        failed += verdict == "FAIL"
        checks += 1
        print(f"ir: {verdict} {net}: {value:.3f}% at {name} (at most {args.pll_limit:g}%)")

    print("ir: figures rest on the SRAMs' and the PLL's stated power, so they are estimates")
    print(f"ir: {checks - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
