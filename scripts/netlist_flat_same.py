#!/usr/bin/env python3
"""Check that a hierarchical netlist, flattened, is a flat netlist: the same cells under the same names, wired alike."""
import argparse
import re
import sys

from netlist_statements import instance, statements

DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s*(?:\[(-?\d+):(-?\d+)\])?\s*(.*?)\s*;\s*$", re.S)
PIN = re.compile(r"\.\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
CONSTANT = re.compile(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)")


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.ports = []
        self.cells = []


def bits_of(module, name):
    name = clean(name)
    if name in module.ranges and module.ranges[name] is not None:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_top(text):
    """Split at commas outside braces."""
    parts, depth, start = [], 0, 0
    for position, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def expression_bits(module, text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:text.rindex("}")]):
            bits += expression_bits(module, part)
        return bits
    constant = CONSTANT.fullmatch(text)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
        value = "".join(digit * 4 if digit in "xXzZ" else format(int(digit, 16), "04b")
                        for digit in digits) if base == "h" else digits
        return ["'" + bit for bit in value.rjust(width, "0")[-width:]]
    if text.startswith("\\"):
        return bits_of(module, text.split()[0])
    select = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(-?\d+)\]", text)
    if select:
        return [f"{select.group(1)}[{select.group(2)}]"]
    part = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(-?\d+):(-?\d+)\]", text)
    if part:
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{part.group(1)}[{index}]" for index in range(high, low + step, step)]
    return bits_of(module, text)


def connections(statement):
    """Pin name and expression text of each .PIN(expr) of an instance."""
    body = statement[statement.index("(") + 1:statement.rindex(")")]
    result = []
    for match in PIN.finditer(body):
        depth, position = 1, match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[position], 0)
            position += 1
        result.append((clean(match.group(1)), body[match.end():position - 1]))
    return result


def read(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    pending = []
    for statement in statements(text):
        header = re.match(r"\s*module\s+(\S+?)\s*\((.*)\)\s*;\s*$", statement, re.S)
        if header:
            module = Module(header.group(1))
            module.ports = [clean(port.strip()) for port in header.group(2).split(",") if port.strip()]
            modules[module.name] = module
            continue
        if statement.strip() == "endmodule":
            module = None
            continue
        if module is None:
            continue
        declared = DECLARATION.match(statement)
        if declared:
            span = (int(declared.group(2)), int(declared.group(3))) if declared.group(2) else None
            for name in split_top(declared.group(4)):
                module.ranges[clean(name.split()[0])] = span
            continue
        if re.match(r"\s*assign\b", statement):
            sys.exit(f"netlist_flat_same: assign in {path}, which this check does not follow")
        found = instance(statement)
        if found:
            pending.append((module, found, statement))
    for module, (cell, name), statement in pending:
        pins = [(pin, expression_bits(module, text)) for pin, text in connections(statement)]
        module.cells.append((cell, clean(name), pins))
    return modules


def flatten(modules, name, prefix, binding, leaves):
    """Leaf cells of module name, their nets as the flat netlist would name them."""
    module = modules[name]

    def net(bit):
        if bit.startswith("'"):
            return bit
        if bit in binding:
            return binding[bit]
        return prefix + bit

    for cell, instance_name, pins in module.cells:
        if cell in modules:
            child = modules[cell]
            inner = {}
            for pin, bits in pins:
                port_bits = bits_of(child, pin)
                if len(port_bits) != len(bits):
                    sys.exit(f"netlist_flat_same: {prefix}{instance_name}.{pin} has {len(bits)} bits "
                             f"for a port of {len(port_bits)}")
                for port_bit, bit in zip(port_bits, bits):
                    inner[port_bit] = net(bit)
            flatten(modules, cell, prefix + instance_name + ".", inner, leaves)
        else:
            leaves[prefix + instance_name] = (cell, {pin: [net(bit) for bit in bits] for pin, bits in pins})


parser = argparse.ArgumentParser()
parser.add_argument("hierarchical")
parser.add_argument("flat")
parser.add_argument("top")
args = parser.parse_args()

hierarchical = read(args.hierarchical)
flat_modules = read(args.flat)
if args.top not in hierarchical or list(flat_modules) != [args.top]:
    sys.exit(f"netlist_flat_same: {args.top} must be in the first netlist and alone in the second")

flattened = {}
flatten(hierarchical, args.top, "", {}, flattened)
flat = {}
flatten(flat_modules, args.top, "", {}, flat)

faults = []
only_hierarchical = sorted(set(flattened) - set(flat))
only_flat = sorted(set(flat) - set(flattened))
if only_hierarchical or only_flat:
    faults.append(f"cells only in the hierarchical netlist: {len(only_hierarchical)} {only_hierarchical[:5]}, "
                  f"only in the flat one: {len(only_flat)} {only_flat[:5]}")

# nets pair one to one, and the top's ports with themselves
forward, backward = {}, {}
top_ports = set()
for port in hierarchical[args.top].ports:
    top_ports.update(bits_of(hierarchical[args.top], port))
for port in top_ports:
    forward[port] = port
    backward[port] = port


def pair(left, right, where):
    if forward.setdefault(left, right) != right or backward.setdefault(right, left) != left:
        faults.append(f"{where}: net {left} meets {right}, but was paired with "
                      f"{forward[left]} / {backward[right]}")


for name in sorted(set(flattened) & set(flat)):
    cell, pins = flattened[name]
    flat_cell, flat_pins = flat[name]
    if cell != flat_cell:
        faults.append(f"{name}: {cell} against {flat_cell}")
        continue
    if set(pins) != set(flat_pins):
        faults.append(f"{name}: pins {sorted(pins)} against {sorted(flat_pins)}")
        continue
    for pin, bits in pins.items():
        if len(bits) != len(flat_pins[pin]):
            faults.append(f"{name}.{pin}: {len(bits)} bits against {len(flat_pins[pin])}")
            continue
        for left, right in zip(bits, flat_pins[pin]):
            if left.startswith("'") or right.startswith("'"):
                if left != right:
                    faults.append(f"{name}.{pin}: {left} against {right}")
            else:
                pair(left, right, f"{name}.{pin}")

for fault in faults[:20]:
    print(fault)
if faults:
    print(f"netlist_flat_same: {len(faults)} differences")
    sys.exit(1)
print(f"netlist_flat_same: {len(flat)} cells and {len(forward)} nets alike")
