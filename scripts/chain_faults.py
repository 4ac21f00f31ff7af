#!/usr/bin/env python3
"""Netlists with faulty scan chains"""

import argparse
import csv
import re
import sys


def chain_members(table, number):
    with open(table) as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t") if int(row["chain"]) == number]
    rows.sort(key=lambda row: int(row["position"]))
    return [row["instance"].replace("\\", "") for row in rows]


def instance_span(text, name):
    match = re.search(r"\s\\%s\s*\(" % re.escape(name), text)
    if not match:
        sys.exit(f"faults: no instance {name} in the netlist")
    return match.start(), text.index(";", match.end())


def si_net(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\s*\(\s*([^()]*?)\s*\)", text[start:end])
    if not match:
        sys.exit(f"faults: {name} has no SI pin")
    return match.group(1)


def set_si(text, name, net):
    start, end = instance_span(text, name)
    block = re.sub(r"\.SI\s*\(\s*[^()]*?\s*\)", lambda _: f".SI({net})", text[start:end], count=1)
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--first", type=int, default=100, help="position of the first flop")
    parser.add_argument("--second", type=int, default=400, help="position of the second flop")
    parser.add_argument("--fault", choices=["exchange", "cross"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    members = chain_members(args.chains, args.chain)
    if not 0 < args.first < args.second - 1 < len(members) - 2:
        sys.exit(f"faults: positions {args.first} and {args.second} do not fit chain {args.chain}")
    text = open(args.netlist).read()
    first, second = members[args.first], members[args.second]

    # cross: the two flops take each other's scan input, which cuts the flops
    # between them out of the chain into a loop
    links = {first: si_net(text, second), second: si_net(text, first)}

    # exchange: the two flops also feed each other's successor, so they trade
    # places and the chain keeps its length
    if args.fault == "exchange":
        after_first, after_second = members[args.first + 1], members[args.second + 1]
        links[after_first] = si_net(text, after_second)
        links[after_second] = si_net(text, after_first)

    for name, net in links.items():
        text = set_si(text, name, net)
    open(args.out, "w").write(text)
    print(f"faults: {args.fault} of chain {args.chain} positions {args.first} ({first}) and {args.second} ({second}) in {args.out}")


if __name__ == "__main__":
    main()
