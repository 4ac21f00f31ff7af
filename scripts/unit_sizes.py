#!/usr/bin/env python3
"""Cells and registers of the top's units"""

import argparse
import collections
import os
import re
import sys

# units in the order of the table: instance path, name
UNITS = [
    ("u_datapath.u_inflight", "In-flight table"),
    ("u_datapath.u_staging", "Staging buffer"),
    ("u_datapath.u_multicast", "Multicast"),
    ("u_datapath.u_axi_master", "AXI read master"),
    ("u_datapath.u_arbiter", "Request arbiter"),
    ("u_datapath", "Grant repeaters and busy flag"),
    ("u_ahb_regs", "Descriptor registers"),
    ("u_desc_cdc", "Descriptor crossing"),
    ("u_status_cdc", "Status crossing"),
    ("u_cfg_sender", "Configuration sender"),
    ("u_idle", "Idle controller"),
    ("u_core_reset", "Core reset"),
    ("u_core_reset_sync", "Core lock reset synchronizer"),
    ("u_fab_reset_sync", "Fabric reset synchronizer"),
    ("u_fab_power_up_flag", "Fabric power-up flag"),
    ("u_core_alive_sync", "Core ready synchronizer"),
    ("clock gates", "Root clock gates"),
    ("clock muxes", "Test clock muxes"),
]

# labels of endpoints that belong to no unit of the top
OUTSIDE = "outside"
CLOCK = "clock"

BEGIN_MARK = ".. unit-sizes begin"
END_MARK = ".. unit-sizes end"


def fail(message):
    print(f"unit sizes: FAIL {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.exists(path):
        fail(f"no file {path}")
    with open(path) as handle:
        return handle.read()


# ---------------------------------------------------------------------------
# pin directions

def read_lef_views(paths):
    """Direction of each pin of each macro, by the pin's name without its index, and the blocks"""
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macro = directions.setdefault(name, {})
            elif words[0] == "CLASS" and macro is not None and pin is None and words[1] == "BLOCK":
                blocks.add(name)
            elif words[0] == "PIN" and macro is not None:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                macro[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and macro is not None and words[1] == pin:
                pin = None
    print(f"unit sizes: read the pins of {len(directions)} cells and macros from {len(paths)} LEF files")
    return directions, blocks


# ---------------------------------------------------------------------------
# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Netlist:
    def __init__(self, path, top):
        self.widths = {}
        self.ports = {}
        self.instances = []
        tokens = tokens_of(read_text(path))
        try:
            self.parse(tokens, top, path)
        except (IndexError, ValueError):
            fail(f"{path}: the netlist ends early or holds a form that the count does not read")

    def parse(self, tokens, top, path):
        position = 0

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                fail(f"{path}: expected '{value}' at token {position}, found '{tokens[position]}'")
            position += 1

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        while position < len(tokens) and tokens[position] != "module":
            position += 1
        expect("module")
        if take() != top:
            fail(f"{path}: the first module is not {top}")
        while take() != ";":
            pass

        while tokens[position] != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                if tokens[position] == "[":
                    take()
                    msb = int(take())
                    expect(":")
                    lsb = int(take())
                    expect("]")
                    self.widths[tokens[position]] = (msb, lsb)
                name = take()
                expect(";")
                if word != "wire":
                    self.ports[name] = word
                    self.widths.setdefault(name, None)
                elif name not in self.widths:
                    self.widths[name] = None
            elif word == "assign":
                fail(f"{path}: an assign statement, which the count does not follow ({tokens[position]})")
            else:
                master = word
                name = take()
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = take()
                    expect("(")
                    depth = 1
                    start = position
                    while depth:
                        token = take()
                        depth += token == "("
                        depth -= token == ")"
                    pins[pin] = self.bits(tokens[start:position - 1], path)
                    if tokens[position] == ",":
                        take()
                expect(")")
                expect(";")
                self.instances.append((master, name, pins))
        self.port_bits = set()
        for name in self.ports:
            width = self.widths.get(name)
            if width is None:
                self.port_bits.add(name)
            else:
                msb, lsb = width
                self.port_bits |= {f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)}
        print(f"unit sizes: read {len(self.instances)} instances and {len(self.port_bits)} port bits from {path}")

    def bits(self, expression, path):
        """Net bits of a connection, constants left out"""
        found = []
        index = 0
        while index < len(expression):
            token = expression[index]
            if token in ("{", "}", ","):
                index += 1
            elif re.match(r"\d+'|\d+$", token):
                index += 1
            elif re.match(r"[A-Za-z_]", token) and "[" not in token:
                if index + 1 < len(expression) and expression[index + 1] == "[":
                    first = int(expression[index + 2])
                    if expression[index + 3] == ":":
                        last = int(expression[index + 4])
                        step = 1 if first >= last else -1
                        found += [f"{token}[{bit}]" for bit in range(first, last - step, -step)]
                        index += 6
                    else:
                        found.append(f"{token}[{first}]")
                        index += 4
                else:
                    width = self.widths.get(token)
                    if width is None:
                        found.append(token)
                    else:
                        msb, lsb = width
                        step = 1 if msb >= lsb else -1
                        found += [f"{token}[{bit}]" for bit in range(msb, lsb - step, -step)]
                    index += 1
            elif "[" in token:
                # an escaped name carries its index with it
                found.append(token)
                index += 1
            else:
                fail(f"{path}: cannot read the connection {' '.join(expression)!r}")
        return found


# ---------------------------------------------------------------------------
# attribution

def unit_of(name):
    """Unit of a register, macro or clock gate, by its instance path"""
    for path, _ in UNITS:
        if name.startswith(path + "."):
            return path
    if re.match(r"u_(slice\d|datapath)_clock_gate\.", name):
        return "clock gates"
    return None


CLOCK_PINS = ("CLK", "clk", "cfg_clk", "ref_clk")


def attribute(netlist, directions, blocks):
    """Unit of every standard cell: registers by name, logic by the registers it feeds"""
    drivers = {}
    readers = collections.defaultdict(list)
    kinds = {}
    owner = {}
    for number, (master, name, pins) in enumerate(netlist.instances):
        pin_directions = directions.get(master)
        if pin_directions is None:
            fail(f"no LEF view gives the pins of {master} ({name})")
        for pin, bits in pins.items():
            direction = pin_directions.get(pin)
            if direction is None:
                fail(f"{master} has no pin {pin} in its LEF view ({name})")
            for bit in bits:
                if direction == "OUTPUT":
                    if bit in drivers:
                        fail(f"net {bit} has two drivers")
                    drivers[bit] = number
                else:
                    readers[bit].append((number, pin))

        if master in blocks:
            kinds[number] = "macro"
            owner[number] = unit_of(name) or OUTSIDE
        elif re.match(r"(DFF|SDF|DHL|DLL)", master):
            kinds[number] = "register"
            owner[number] = unit_of(name)
            if owner[number] is None:
                fail(f"register {name} belongs to no unit of the table")
        elif master.startswith("ICG"):
            kinds[number] = "gate"
            owner[number] = unit_of(name)
            if owner[number] is None:
                fail(f"clock gate {name} belongs to no unit of the table")
        else:
            kinds[number] = "logic"

    # what each net ends in: logic passes it on, anything else ends it
    def endpoint(number, pin):
        if pin in CLOCK_PINS:
            return CLOCK
        if kinds[number] == "gate":
            return OUTSIDE
        return owner[number]

    sinks = {}
    order = [number for number, kind in kinds.items() if kind == "logic"]
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for bit, number in drivers.items():
        if kinds[number] == "logic":
            outputs[number].append(bit)
    for bit, reading in readers.items():
        for number, _ in reading:
            if kinds[number] == "logic":
                inputs[number].append(bit)

    def forward(start):
        stack = [(start, False)]
        while stack:
            number, expanded = stack.pop()
            if number in sinks:
                continue
            if expanded:
                found = set()
                for bit in outputs[number]:
                    if bit in netlist.port_bits:
                        found.add(OUTSIDE)
                    for reader, pin in readers.get(bit, []):
                        if kinds[reader] != "logic":
                            found.add(endpoint(reader, pin))
                        elif reader in sinks:
                            found |= sinks[reader]
                        else:
                            fail(f"a loop of logic runs through {netlist.instances[reader][1]}")
                sinks[number] = frozenset(found)
                continue
            stack.append((number, True))
            for bit in outputs[number]:
                for reader, _ in readers.get(bit, []):
                    if kinds[reader] == "logic" and reader not in sinks:
                        stack.append((reader, False))

    sources = {}

    def backward(start):
        stack = [(start, False)]
        while stack:
            number, expanded = stack.pop()
            if number in sources:
                continue
            if expanded:
                found = set()
                for bit in inputs[number]:
                    driver = drivers.get(bit)
                    if driver is None:
                        found.add(OUTSIDE)
                    elif kinds[driver] != "logic":
                        found.add(owner[driver])
                    elif driver in sources:
                        found |= sources[driver]
                    else:
                        fail(f"a loop of logic runs through {netlist.instances[driver][1]}")
                sources[number] = frozenset(found)
                continue
            stack.append((number, True))
            for bit in inputs[number]:
                driver = drivers.get(bit)
                if driver is not None and kinds[driver] == "logic" and driver not in sources:
                    stack.append((driver, False))

    for number in order:
        forward(number)
        backward(number)

    # Logic that feeds one unit belongs to it. Logic that feeds several, or
    # only the slices and ports, belongs to the one unit that drives it.
    # Logic that ends only in clock pins is the test clock muxes'.
    for number in order:
        inside = sinks[number] - {OUTSIDE, CLOCK}
        driving = sources[number] - {OUTSIDE}
        if sinks[number] == {CLOCK}:
            owner[number] = "clock muxes"
        elif len(inside) == 1:
            owner[number] = next(iter(inside))
        elif len(driving) == 1:
            owner[number] = next(iter(driving))
        elif inside or driving:
            near = inside or driving
            owner[number] = "shared datapath" if all(unit.startswith("u_datapath") for unit in near) else "shared"
        else:
            owner[number] = "constants"
    return kinds, owner


# ---------------------------------------------------------------------------
# records

def read_results(path):
    values = {}
    for line in read_text(path).splitlines():
        match = re.match(r"(cells|registers) (\d+)$", line)
        if match:
            values[match.group(1)] = int(match.group(2))
    for key in ("cells", "registers"):
        if key not in values:
            fail(f"{path} gives no '{key}' line")
    return values


def read_register_record(path):
    """Kept register bits by instance"""
    kept = {}
    for line in read_text(path).splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}: cannot read the line {line!r}")
        source, fate, instance = fields[:3]
        if fate == "kept":
            kept[instance] = source
        elif fate not in ("removed", "merged", "copied", "moved", "made", "unknown"):
            fail(f"{path}: unknown fate {fate!r} of {source}")
    return kept


# ---------------------------------------------------------------------------
# table

def number(value):
    return f"{value:,}"


def macro_list(counter):
    words = {1: "", 2: "two ", 3: "three ", 4: "four "}
    return ", ".join(f"{words.get(count, f'{count} ')}``{master}``" for master, count in sorted(counter.items())) or "-"


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for first, *rest in rows:
        lines.append(f"   * - {first}")
        lines += [f"     - {cell}" for cell in rest]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="synthesis folder of tpc_top")
    parser.add_argument("--slice", required=True, help="synthesis folder of tpc_slice")
    parser.add_argument("--lef", action="append", required=True, help="LEF views of the cells and macros")
    parser.add_argument("--doc", help="rewrite the generated table in this document")
    args = parser.parse_args()

    top_results = read_results(os.path.join(args.top, "results.txt"))
    slice_results = read_results(os.path.join(args.slice, "results.txt"))
    kept = read_register_record(os.path.join(args.top, "registers.tsv"))
    directions, blocks = read_lef_views(args.lef)
    netlist = Netlist(os.path.join(args.top, "tpc_top.v"), "tpc_top")
    slice_netlist = Netlist(os.path.join(args.slice, "tpc_slice.v"), "tpc_slice")

    kinds, owner = attribute(netlist, directions, blocks)

    # count the top by unit, each register found in the register record
    registers = collections.Counter()
    cells = collections.Counter()
    macros = collections.defaultdict(collections.Counter)
    for index, (master, name, _) in enumerate(netlist.instances):
        if kinds[index] == "macro":
            macros[owner[index]][master] += 1
            continue
        cells[owner[index]] += 1
        if kinds[index] == "register":
            if name not in kept:
                fail(f"register {name} is not in the register record")
            registers[owner[index]] += 1
    if sum(registers.values()) != len(kept) or len(kept) != top_results["registers"]:
        fail(f"registers: {sum(registers.values())} in the netlist, {len(kept)} kept in the record, "
             f"{top_results['registers']} in the results")
    top_cells = sum(cells.values())
    top_macros = sum(sum(counter.values()) for counter in macros.values())
    if top_cells + top_macros != top_results["cells"]:
        fail(f"cells: {top_cells} standard cells and {top_macros} macros counted, {top_results['cells']} in the results")
    print(f"unit sizes: tpc_top has {top_cells} standard cells, {len(kept)} registers and {top_macros} macros, as its results say")

    # count the slice
    slice_macros = collections.Counter(master for master, _, _ in slice_netlist.instances if master in blocks)
    slice_cells = len(slice_netlist.instances) - sum(slice_macros.values())
    if len(slice_netlist.instances) != slice_results["cells"]:
        fail(f"tpc_slice: {len(slice_netlist.instances)} instances in the netlist, {slice_results['cells']} in the results")
    print(f"unit sizes: tpc_slice has {slice_cells} standard cells, {slice_results['registers']} registers "
          f"and {sum(slice_macros.values())} macros")

    # rows
    stray = set(cells) - {path for path, _ in UNITS} - {"shared datapath", "shared", "constants"}
    if stray:
        fail(f"cells of no unit in the table: {' '.join(sorted(stray))}")
    rows = [["Unit", "Instance", "Cells", "Registers", "Macros"]]
    datapath = [path for path, _ in UNITS if path.startswith("u_datapath")] + ["shared datapath"]
    for path, title in UNITS:
        instance = {"u_datapath": "``u_datapath``, own", "clock gates": "``u_*_clock_gate``",
                    "clock muxes": "``u_core_clock_mux``, ``u_fab_clock_mux``"}.get(path, f"``{path}``")
        rows.append([title, instance, number(cells[path]), number(registers[path]), macro_list(macros[path])])
        if path == "u_datapath":
            rows.append(["Logic shared by the datapath's units", "``u_datapath``", number(cells["shared datapath"]), "0", "-"])
            datapath_macros = sum((macros[part] for part in datapath), collections.Counter())
            rows.append(["Top datapath", "``u_datapath``", number(sum(cells[part] for part in datapath)),
                         number(sum(registers[part] for part in datapath)), macro_list(datapath_macros)])
    rows.append(["Logic shared by the other units", "-", number(cells["shared"]), "0", "-"])
    rows.append(["Buffers of constant outputs", "-", number(cells["constants"]), "0", "-"])
    slices = macros[OUTSIDE].pop("tpc_slice", 0)
    top_srams = top_macros - slices - sum(macros[OUTSIDE].values())
    others = macro_list(macros[OUTSIDE])
    rows.append(["Top, own logic", "``tpc_top``", number(top_cells), number(len(kept)), f"{top_srams} SRAMs, {others}"])
    rows.append(["One slice", "``tpc_slice``", number(slice_cells), number(slice_results["registers"]),
                 f"{sum(slice_macros.values())} SRAMs"])
    rows.append([f"Block, with {slices} slices", "-", number(top_cells + slices * slice_cells),
                 number(len(kept) + slices * slice_results["registers"]),
                 f"{top_srams + slices * sum(slice_macros.values())} SRAMs, {others}"])
    lines = table(rows)
    print("\n".join(lines))

    if args.doc:
        text = read_text(args.doc).splitlines()
        if text.count(BEGIN_MARK) != 1 or text.count(END_MARK) != 1:
            fail(f"{args.doc} needs one '{BEGIN_MARK}' line and one '{END_MARK}' line")
        begin = text.index(BEGIN_MARK)
        end = text.index(END_MARK)
        if end < begin:
            fail(f"{args.doc}: '{END_MARK}' comes before '{BEGIN_MARK}'")
        text[begin + 1:end] = [""] + lines + [""]
        with open(args.doc, "w") as handle:
            handle.write("\n".join(text) + "\n")
        print(f"unit sizes: wrote the table into {args.doc}")


if __name__ == "__main__":
    main()
