#!/usr/bin/env python3
"""A hardened block's own whole sign-off run, on the GDS and RTL at hand

Stands in for the sign-off's levels check at the top, which runs only after
the timing audit. Passes when the block's report.json gives the verdict PASS
of a whole run (nothing left out), and every file that it names among its
inputs under the given prefixes (the block's GDS and the RTL) has the same
SHA-256 now.
"""
import argparse
import glob
import hashlib
import json
import sys


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the block's report.json")
    parser.add_argument("--gds", required=True, help="the block's GDS that the top merges")
    parser.add_argument("--rtl", default="rtl/*.sv", help="the RTL that the run must have read")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"levels: FAIL no readable report: {error}")
        sys.exit(1)
    findings = []
    if report.get("verdict") != "PASS":
        findings.append(f"the verdict is {report.get('verdict')}, not PASS")
    if report.get("not_run"):
        findings.append(f"the run left out {', '.join(report['not_run'])}")
    inputs = report.get("inputs", {})
    wanted = [args.gds] + sorted(glob.glob(args.rtl))
    for path in wanted:
        if path not in inputs:
            findings.append(f"{path} is not among the run's inputs")
        elif inputs[path] != digest(path):
            findings.append(f"{path} changed since the run")
    for finding in findings:
        print(f"levels: {finding}")
    print(f"levels: {'FAIL' if findings else 'PASS'} {report.get('name')}: verdict {report.get('verdict')}, "
          f"{len(wanted)} files compared with the run's inputs")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
