#!/usr/bin/env python3
"""Timing arcs of a block's Liberty"""

import argparse
import collections
import os
import re
import sys

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def fail(message):
    print(f"arcs: FAIL {message}")
    sys.exit(1)


def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: unreadable text")
        token = match.group(0)
        if not (token.isspace() or token.startswith(("/*", "//", "\\"))):
            found.append((token, line))
        line += token.count("\n")
        position = match.end()
    return found


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def parse(path):
    """Groups and simple attributes, with complex attributes read and dropped"""
    with open(path) as handle:
        stream = tokens(handle.read(), path)
    root = Group("", [])
    stack = [root]
    index = 0

    def unexpected(where):
        token, line = stream[min(where, len(stream) - 1)]
        fail(f"{path}:{line}: unexpected '{token}'")

    while index < len(stream):
        token, line = stream[index]
        if token == "}":
            if len(stack) == 1:
                unexpected(index)
            stack.pop()
            index += 1
            continue
        if index + 1 >= len(stream):
            unexpected(index)
        following = stream[index + 1][0]
        if following == ":":
            end = index + 2
            while end < len(stream) and stream[end][0] not in (";", "}") and stream[end][1] == stream[index + 2][1]:
                end += 1
            value = " ".join(item[0] for item in stream[index + 2:end]).strip('"')
            stack[-1].attributes[token] = value
            index = end + (end < len(stream) and stream[end][0] == ";")
        elif following == "(":
            close = index + 2
            arguments = []
            while close < len(stream) and stream[close][0] != ")":
                if stream[close][0] != ",":
                    arguments.append(stream[close][0].strip('"'))
                close += 1
            if close + 1 >= len(stream):
                unexpected(index)
            after = stream[close + 1][0]
            if after == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                index = close + 1 + (after == ";")
        else:
            unexpected(index)
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups left open")
    return root


def arcs_of(path, cell_name):
    """{pin: direction}, and (pin, direction, timing_type, related_pin, early copy) of each timing group"""
    libraries = [group for group in parse(path).groups if group.kind == "library"]
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    cells = [group for group in libraries[0].groups if group.kind == "cell" and group.names == [cell_name]]
    if not cells:
        fail(f"{path}: no cell {cell_name}")
    directions = {}
    arcs = []

    def visit(group, direction):
        for child in group.groups:
            if child.kind == "bus":
                visit(child, child.attributes.get("direction", direction))
            elif child.kind == "pin":
                name = child.names[0]
                directions[name] = child.attributes.get("direction", direction)
                for timing in child.groups:
                    if timing.kind != "timing":
                        continue
                    arcs.append((name, directions[name], timing.attributes.get("timing_type", "combinational"),
                                 timing.attributes.get("related_pin", "-"), "sdf_cond" in timing.attributes))

    visit(cells[0], "")
    if not directions:
        fail(f"{path}: cell {cell_name} has no pins")
    return directions, arcs


def netlist_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+\\?{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path}: no module {module}")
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
        fail(f"{path}: module {module} has no ports")
    return ports


def ranges(names):
    """scan_in[0] to scan_in[39] as scan_in[39:0]"""
    bits = collections.defaultdict(list)
    single = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            single.append(name)
    parts = single
    for base, indices in bits.items():
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            parts.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if index is not None:
                start = previous = index
    return sorted(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--cell", default="tpc_top")
    parser.add_argument("--netlist", help="the block's netlist, whose ports the Liberty must hold")
    parser.add_argument("--build", default="", help="folder name for the title line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"Timing arcs of the {args.cell} Liberty{', ' + args.build if args.build else ''}", ""]
    ports = None
    if args.netlist:
        if not os.path.exists(args.netlist):
            fail(f"missing input {args.netlist}")
        ports = netlist_ports(args.netlist, args.cell)
        print(f"arcs: {len(ports)} port bits in {args.netlist}")

    for item in args.lib:
        corner, _, path = item.partition("=")
        if not path or not os.path.exists(path):
            fail(f"missing Liberty of corner {corner}: {path}")
        print(f"arcs: reading {corner} {path}")
        directions, arcs = arcs_of(path, args.cell)
        if ports is not None:
            missing = sorted(set(ports) - set(directions))
            extra = sorted(set(directions) - set(ports))
            if missing:
                fail(f"{corner}: {len(missing)} netlist ports without a pin: {' '.join(ranges(missing))}")
            if extra:
                fail(f"{corner}: {len(extra)} pins that the netlist lacks: {' '.join(ranges(extra))}")

        # distinct arcs, the groups with an sdf_cond holding early copies
        kinds = collections.Counter(arc[2] for arc in arcs if not arc[4])
        early = sum(arc[4] for arc in arcs)
        related = collections.Counter(arc[3] for arc in arcs if not arc[4])
        timed = {arc[0] for arc in arcs}
        bare = [name for name in directions if name not in timed]
        lines += [f"{corner}: {path}",
                  f"  pins {len(directions)}, with arcs {len(timed)}, without {len(bare)}",
                  f"  pins with arcs: {' '.join(ranges(timed))}",
                  f"  arcs {sum(kinds.values())}, and {early} early copies (groups with an sdf_cond)",
                  "  by timing_type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())),
                  "  by related_pin: " + ", ".join(f"{pin} {count}" for pin, count in sorted(related.items())),
                  "",
                  f"  {'pin':<24} {'direction':<10} {'timing_type':<20} {'related_pin':<12} copy"]
        for name, direction, kind, pin, copy in sorted(arcs):
            lines.append(f"  {name:<24} {direction:<10} {kind:<20} {pin:<12} {'early' if copy else ''}".rstrip())
        lines += ["", "  pins without arcs:"]
        for direction in ("input", "output", "inout"):
            names = [name for name in bare if directions[name] == direction]
            if names:
                lines.append(f"    {direction} ({len(names)}): {' '.join(ranges(names))}")
        lines.append("")
        print(f"arcs: {corner} {sum(kinds.values())} arcs on {len(timed)} pins "
              f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}), {len(bare)} pins without")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"arcs: wrote {args.out}")


if __name__ == "__main__":
    main()
