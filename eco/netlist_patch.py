#!/usr/bin/env python3
"""Apply the ECO's cone patch to the release's synthesized netlist.

The patch comes from eco/cones.py, written against this same netlist, so
every net that it keeps is found by name. New registers keep the patched
synthesis's own cells, cone gates take the names that the layout gives them,
changed end points take the new cones, and gates left without loads are
swept, as the layout stage does on the routed top.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
from cones import read_functions, register_key  # noqa: E402
from capture_cones import base  # noqa: E402
from netlist_connections import Netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG)")


def eco_name(name):
    unit, dot, rest = name.partition(".")
    return f"{unit}.eco_{rest}" if dot else f"eco_{name}"


def escaped(name, ports):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match and match.group(1) in ports:
        return name
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("netlist")
parser.add_argument("patch")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--blocks", action="append", default=[], help="cells that are hardened blocks")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

functions = read_functions(args.liberty)
netlist = Netlist(args.netlist)
instances = {name: (cell, {pin: list(nets) for pin, nets in pins.items()})
             for name, (cell, pins) in netlist.instances.items()}
registers = {register_key(name): name for name, (cell, _) in instances.items() if SEQUENTIAL.match(base(cell))}


def is_output(cell, pin):
    if cell in args.blocks:
        return None
    if SEQUENTIAL.match(base(cell)):
        return pin in ("QN", "Q", "GCLK")
    return pin in functions[base(cell)][0]


local = {}


def net_of(kind, reference):
    if kind == "register":
        name = registers[reference]
        pins = instances[name][1]
        if not pins.get("QN"):
            pins["QN"] = [f"{name}_qn"]
        return pins["QN"][0]
    if kind == "port":
        return reference
    if kind == "block":
        name, pin = reference.split("/")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        nets = instances[name][1][match.group(1) if match else pin]
        return nets[len(nets) - 1 - int(match.group(2))] if match else nets[0]
    if kind == "kept":
        return reference
    if kind == "net":
        return local.setdefault(reference, f"eco_{reference}")
    raise SystemExit(f"netlist_patch: unknown net kind {kind}")


lines = [line.split() for line in Path(args.patch).read_text().splitlines() if line.strip()]
added = []
for line in lines:
    if line[0] == "register":
        _, key, name, master = line
        instances[name] = (master, {})
        registers[key] = name
        added.append(name)
cone = {}
for line in lines:
    if line[0] == "cell":
        _, name, master = line
        cone[name] = eco_name(name)
        instances[cone[name]] = (master, {})
        added.append(cone[name])
    elif line[0] == "pin":
        _, name, pin, kind, reference = line
        instances[cone[name]][1][pin] = [net_of(kind, reference)]

freed = []
for line in lines:
    if line[0] == "clock":
        _, owner, kind, reference = line
        instances[registers[owner]][1]["CLK"] = [net_of(kind, reference)]
    elif line[0] == "end":
        _, kind, owner, pin, net_kind, reference = line
        if kind != "register":
            raise SystemExit(f"netlist_patch: an end point of kind {kind} is not supported here")
        pins = instances[registers[owner]][1]
        freed += pins.get(pin, [])
        pins[pin] = [net_of(net_kind, reference)]
    elif line[0] == "remove":
        name = registers.pop(line[1])
        cell, pins = instances.pop(name)
        freed += [net for pin, nets in pins.items() if not is_output(cell, pin) for net in nets]

# dead logic: gates whose outputs drive nothing any more
loads = {}
drivers = {}
for name, (cell, pins) in instances.items():
    for pin, nets in pins.items():
        side = drivers if is_output(cell, pin) else loads
        for net in nets:
            side.setdefault(net, set()).add((name, pin))
outputs = {port for port, (direction, _) in netlist.ports.items() if direction == "output"}
output_bits = {bit for port in outputs for bit in netlist.port_bits(port)}
removed = []
while freed:
    following = []
    for net in set(freed):
        if loads.get(net) or net in output_bits or len(drivers.get(net, ())) != 1:
            continue
        name, _ = next(iter(drivers[net]))
        if name not in instances:
            continue
        cell, pins = instances[name]
        if SEQUENTIAL.match(base(cell)) or cell in args.blocks:
            continue
        live = any(loads.get(each) or each in output_bits
                   for pin, nets in pins.items() if is_output(cell, pin) for each in nets)
        if live:
            continue
        for pin, nets in pins.items():
            for each in nets:
                if is_output(cell, pin):
                    drivers[each].discard((name, pin))
                else:
                    loads[each].discard((name, pin))
                    following.append(each)
        removed.append(name)
        del instances[name]
    freed = following

ports = netlist.ports
nets = set()
for cell, pins in instances.values():
    for each in pins.values():
        nets.update(each)
port_nets = {bit for port in ports for bit in netlist.port_bits(port)}
with open(args.output, "w") as out:
    out.write(f"module {netlist.name}({', '.join(ports)});\n")
    for port, (direction, width) in ports.items():
        out.write(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{port};\n")
    for net in sorted(nets - port_nets):
        out.write(f"  wire {escaped(net, ports)};\n")
    for name, (cell, pins) in instances.items():
        text = []
        for pin, each in pins.items():
            bits = ", ".join(escaped(net, ports) for net in each)
            text.append(f"    .{pin}({'{ ' + bits + ' }' if len(each) > 1 else bits})")
        out.write(f"  {cell} {escaped(name, ports)} (\n" + ",\n".join(text) + "\n  );\n")
    out.write("endmodule\n")
print(f"netlist_patch: {len(added)} cells added, of them {sum(1 for line in lines if line[0] == 'register')} "
      f"registers, {len(removed)} removed, {len(instances)} cells")
