#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import collections
import os
import re
import sys

CELL = re.compile(r"^\s*(\w+?)_ASAP7_75t_(R|L|SL)\s+\\?\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(netlist):
    flavours = collections.Counter()
    for master, flavour in CELL.findall(open(netlist).read()):
        if not master.startswith(PHYSICAL):
            flavours[flavour] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=NETLIST:COPIES, the level's netlist and how many copies the chip holds")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    total = collections.Counter()
    failed = 0
    for item in args.level:
        name, rest = item.split("=", 1)
        netlist, copies = rest.rsplit(":", 1)
        if not os.path.exists(netlist):
            print(f"slvt: FAIL {name}: no netlist {netlist}")
            sys.exit(1)
        flavours = count(netlist)
        cells = sum(flavours.values())
        if cells == 0:
            print(f"slvt: FAIL {name}: no standard cell found in {netlist}")
            sys.exit(1)
        share = 100.0 * flavours["SL"] / cells
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"slvt: {verdict} {name}: {flavours['SL']:,} SLVT of {cells:,} cells, {share:.1f}% "
              f"(at most {args.limit:g}%), LVT {flavours['L']:,}, RVT {flavours['R']:,}, from {netlist}")
        for flavour, number in flavours.items():
            total[flavour] += int(copies) * number

    cells = sum(total.values())
    share = 100.0 * total["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    failed += verdict == "FAIL"
    print(f"slvt: {verdict} all levels: {total['SL']:,} SLVT of {cells:,} cells, {share:.1f}% (at most {args.limit:g}%)")
    print(f"slvt: {len(args.level) + 1 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
