#!/usr/bin/env python3
"""Scan cone of a gate-level netlist"""

import re
import sys

SCAN_SINKS = ("SI", "SE", "CLK")


class NetlistError(Exception):
    pass


def cell_directions(model_files):
    """Output pins of each cell and macro model"""
    outputs = {}
    for path in model_files:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            pins = set()
            for line in re.findall(r"\boutput\s+([^;)]*)", match.group(2)):
                line = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", "", line.split("input")[0])
                pins.update(pin.strip() for pin in line.split(",") if pin.strip())
            outputs[match.group(1)] = pins
    return outputs


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_statements(body):
    """Statements of a module body, with escaped names kept whole"""
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return [statement for statement in statements if statement]


class Module:
    def __init__(self, name, header, statements):
        self.name = name
        self.header = header
        self.ports = {}
        self.widths = {}
        self.declarations = []
        self.instances = []
        self.assigns = []
        for statement in statements:
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if match:
                self.declarations.append(statement)
                for name_ in re.split(r"\s*,\s*", match.group(5).strip()):
                    width = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
                    self.widths[name_] = width
                    if match.group(1) != "wire":
                        self.ports[name_] = match.group(1)
                continue
            match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if match:
                self.assigns.append((statement, match.group(1).strip(), match.group(2).strip()))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise NetlistError(f"{name}: cannot read the statement '{statement[:80]}'")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", match.group(3)):
                pins[pin.group(1)] = pin.group(2)
            self.instances.append({"master": match.group(1), "name": match.group(2), "pins": pins, "text": statement})

    def bits(self, expression):
        """Nets of a connection, most significant first"""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_concatenation(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        if re.match(r"^\d+'[bhd]", expression):
            return ["<constant>"]
        match = re.match(r"^(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
        name = expression.split("[")[0].strip()
        width = self.widths.get(name)
        if width and "[" not in expression:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [re.sub(r"\s+", "", expression) if not expression.startswith("\\") else expression]


def split_concatenation(text):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        depth += char == "{"
        depth -= char == "}"
        current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def read_modules(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
            name = match.group(1)
            modules[name] = Module(name, match.group(0)[: match.start(3) - match.start(0)], split_statements(match.group(3)))
    return modules


def port_bits(module, port):
    width = module.widths.get(port)
    if not width:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


def prune(modules, name, outputs, kept_modules, used_inputs):
    """Keep what scan flops, and the module's scan outputs, read; record the inputs used"""
    module = modules[name]
    drivers = {}
    for instance in module.instances:
        master = instance["master"]
        if master in modules:
            sub = modules[master]
            for pin, expression in instance["pins"].items():
                if sub.ports.get(pin) == "output":
                    for bit, port_bit in zip(module.bits(expression), port_bits(sub, pin)):
                        drivers[bit] = (instance, pin, port_bit)
        elif master in outputs:
            for pin, expression in instance["pins"].items():
                if pin in outputs[master]:
                    for bit in module.bits(expression):
                        drivers[bit] = (instance, pin, None)
    for statement, target, source in module.assigns:
        for bit, source_bit in zip(module.bits(target), module.bits(source)):
            drivers[bit] = (statement, source_bit, None)

    # start from the scan flops, the slices below and the scan outputs
    pending = []
    kept = set()
    for instance in module.instances:
        master = instance["master"]
        if "SI" in instance["pins"]:
            kept.add(instance["name"])
            for pin in SCAN_SINKS:
                pending.extend(module.bits(instance["pins"].get(pin, "")))
        elif master in modules:
            kept.add(instance["name"])
            if master not in kept_modules:
                prune(modules, master, outputs, kept_modules, used_inputs)
            sub = modules[master]
            for pin, expression in instance["pins"].items():
                if sub.ports.get(pin) == "input":
                    for bit, sub_bit in zip(module.bits(expression), port_bits(sub, pin)):
                        if sub_bit in used_inputs.get(master, set()):
                            pending.append(bit)
    for port, direction in module.ports.items():
        if direction == "output" and port.startswith("scan_out"):
            pending.extend(port_bits(module, port))

    # walk back through the drivers
    seen = set()
    kept_assigns = set()
    while pending:
        net = pending.pop()
        if net in seen or net == "<constant>":
            continue
        seen.add(net)
        base = net.split("[")[0]
        if module.ports.get(base) == "input":
            used_inputs.setdefault(name, set()).add(net)
            continue
        if net not in drivers:
            continue
        driver, pin, _ = drivers[net]
        if isinstance(driver, str):
            kept_assigns.add(driver)
            pending.append(pin)
            continue
        master = driver["master"]
        kept.add(driver["name"])
        if master in modules:
            continue
        for input_pin, expression in driver["pins"].items():
            if input_pin in outputs.get(master, ()):
                continue
            if master.startswith("ICG") and input_pin == "ENA":
                continue
            if "SI" in driver["pins"] and input_pin == "D":
                continue
            pending.extend(module.bits(expression))

    kept_modules[name] = (kept, kept_assigns)


def unknown_masters(modules, outputs, kept_modules):
    found = set()
    for name, (kept, _) in kept_modules.items():
        for instance in modules[name].instances:
            if instance["name"] in kept and instance["master"] not in outputs and instance["master"] not in modules:
                found.add(instance["master"])
    return found


def write(modules, kept_modules, path):
    """The kept part of each module, the functional inputs of scan flops and clock gates tied to 0"""
    lines = []
    for name, (kept, kept_assigns) in kept_modules.items():
        module = modules[name]
        lines.append(module.header)
        lines.extend(f"  {declaration};" for declaration in module.declarations)
        for instance in module.instances:
            if instance["name"] not in kept:
                continue
            text = instance["text"]
            if "SI" in instance["pins"]:
                text = re.sub(r"\.D\s*\([^()]*\)", ".D(1'b0)", text)
            if instance["master"].startswith("ICG"):
                text = re.sub(r"\.ENA\s*\([^()]*\)", ".ENA(1'b0)", text)
            lines.append(f"  {text};")
        lines.extend(f"  {statement};" for statement, _, _ in module.assigns if statement in kept_assigns)
        lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def scan_cone(netlists, top, model_files, path):
    """Write the scan cone of the design under top; returns (instances kept, instances in all)"""
    modules = read_modules(netlists)
    if top not in modules:
        raise NetlistError(f"no module {top} in {' '.join(netlists)}")
    outputs = cell_directions(model_files)
    kept_modules = {}
    used_inputs = {}
    prune(modules, top, outputs, kept_modules, used_inputs)
    unknown = unknown_masters(modules, outputs, kept_modules)
    if unknown:
        raise NetlistError(f"the scan cone reaches cells without a model: {' '.join(sorted(unknown))}")
    write(modules, kept_modules, path)
    total = sum(len(modules[name].instances) for name in kept_modules)
    kept = sum(len(kept) for kept, _ in kept_modules.values())
    return kept, total


if __name__ == "__main__":
    try:
        kept, total = scan_cone(sys.argv[3:], sys.argv[1], [sys.argv[2]], "/dev/stdout")
    except NetlistError as error:
        sys.exit(f"scan: {error}")
