"""Ports and pin connections of a flat structural Verilog netlist, for the own checks."""
import re
from pathlib import Path

from netlist_statements import instance, statements

PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*?);", re.S)
MODULE = re.compile(r"\s*module\s+(\S+)\s*\(", re.S)


def bits(expression):
    """Net names of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression] if expression else []
    return [part.strip().lstrip("\\").strip() for part in parts]


class Netlist:
    def __init__(self, path):
        self.name = None
        self.ports = {}
        self.instances = {}
        text = Path(path).read_text()
        for statement in statements(text):
            module = MODULE.match(statement)
            if module:
                if self.name:
                    raise ValueError(f"{path}: more than one module, {self.name} and {module.group(1)}")
                self.name = module.group(1)
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    width = abs(int(msb) - int(lsb)) + 1 if msb else 0
                    self.ports[name.strip()] = (direction, width)
                continue
            found = instance(statement)
            if found:
                cell, name = found
                pins = {pin: bits(expression) for pin, expression in PIN.findall(statement)}
                self.instances[name] = (cell, pins)
        if not self.name:
            raise ValueError(f"{path}: no module")

    def port_bits(self, port):
        """Net names of a port, bit 0 first."""
        width = self.ports[port][1]
        return [f"{port}[{index}]" for index in range(width)] if width else [port]

    def pin_bit(self, name, pin, index):
        nets = self.instances[name][1].get(pin, [])
        return nets[len(nets) - 1 - index] if index < len(nets) else None

    def loads_and_drivers(self, is_output):
        """Maps from each net to its (instance, pin) loads and drivers."""
        loads, drivers = {}, {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                side = drivers if is_output(cell, pin) else loads
                for index, net in enumerate(reversed(nets)):
                    side.setdefault(net, []).append((name, pin, index))
        return loads, drivers
