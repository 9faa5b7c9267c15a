#!/usr/bin/env python3
"""Count the hold buffers of a final netlist by the pin that each chain ends on."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [n.strip() for n in text[1:-1].split(",") if n.strip()]
    return [text] if text else []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of hold buffers")
    parser.add_argument("--port-prefix", default="port_hold_",
                        help="instance name prefix of the hold buffers placed behind input ports")
    parser.add_argument("--block-prefix", default="block_hold_",
                        help="instance name prefix of the hold buffers placed behind a hardened block's outputs")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MASTER", "NETLIST"),
                        help="a hardened block and its netlist, whose outputs drive nets here")
    args = parser.parse_args()
    text = open(args.netlist).read()
    block_outputs = {}
    for master, netlist in args.block:
        declared = re.findall(r"^\s*output\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\S+?)\s*[;,]", open(netlist).read(), re.M)
        if not declared:
            sys.exit(f"{netlist}: no outputs found")
        block_outputs[master] = set(declared)
    body = text[text.index(");", text.index("module")) + 2:]

    drivers = {}
    sinks = collections.defaultdict(list)
    holds = {}
    count = 0
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        count += 1
        for pin, value in PIN.findall(pins):
            for net in nets_of(value):
                if pin in OUTPUTS or pin in block_outputs.get(master, ()):
                    drivers[net] = (master, name, pin)
                else:
                    sinks[net].append((master, name, pin))
        if re.fullmatch(re.escape(args.prefix) + r"\d+", name) or \
                re.fullmatch(re.escape(args.port_prefix) + r"\d+(_\d+)*", name) or \
                re.fullmatch(re.escape(args.block_prefix) + r"\d+(_\d+)*", name):
            out = dict(PIN.findall(pins))
            holds[name] = (master, out.get("A", "").strip(), out.get("Y", "").strip())
    if count == 0 or not holds:
        sys.exit(f"{args.netlist}: no cells or no hold buffers found")

    # output ports, each bit of a bus by its own name too
    ports = set()
    for width, name in re.findall(r"^\s*output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M):
        ports.add(name)
        bounds = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", width.strip()) if width else None
        if bounds:
            low, high = sorted(int(b) for b in bounds.groups())
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))

    def sink_kind(master, name, pin):
        if master.startswith("fakeram") or master.startswith("fakeregfile"):
            return "macro input"
        if master.startswith("SDF"):
            return {"SI": "scan input (SI)", "SE": "scan enable", "D": "flop data (D)"}.get(pin, f"flop {pin}")
        if master.startswith("DFF") or master.startswith("ASYNC"):
            return f"flop {pin}"
        if master.startswith("ICG"):
            return "clock gate enable"
        if master in block_outputs:
            return "block input"
        return "logic"

    inputs_of = collections.defaultdict(list)
    for net, cells in sinks.items():
        for master, name, pin in cells:
            inputs_of[name].append(net)

    # back through buffers and inverters to the driver that decides the value
    def source_kind(net, depth=12):
        for _ in range(depth):
            if net not in drivers:
                return "input port"
            master, name, pin = drivers[net]
            if not (master.startswith("BUF") or master.startswith("INV") or master.startswith("HB")
                    or name in holds) or len(inputs_of.get(name, [])) != 1:
                break
            net = inputs_of[name][0]
        if net not in drivers:
            return "input port"
        master, name, pin = drivers[net]
        if master.startswith("fakeram") or master.startswith("fakeregfile"):
            return "macro output"
        if master.startswith("SDF") or master.startswith("DFF"):
            return "flop"
        if master in block_outputs:
            return "block output"
        return "logic"

    outputs_of = collections.defaultdict(list)
    for net, (master, name, pin) in drivers.items():
        outputs_of[name].append(net)

    # the sequential pins that a gate's output reaches first, a few gates deep
    def through_logic(start, depth=8):
        found = collections.Counter()
        level = [start]
        visited = {start}
        for _ in range(depth):
            following = []
            for cell in level:
                for net in outputs_of.get(cell, []):
                    if net in ports:
                        found["output port"] += 1
                    for smaster, sname, spin in sinks.get(net, []):
                        kind = sink_kind(smaster, sname, spin)
                        if kind != "logic":
                            found[kind] += 1
                        elif sname not in visited:
                            visited.add(sname)
                            following.append(sname)
            if found:
                return "logic, then " + found.most_common(1)[0][0]
            level = following
        return "logic"

    # a chain starts where a hold buffer's input is not driven by another one
    ends = collections.Counter()
    starts = collections.Counter()
    chain_buffers = collections.Counter()
    for name, (master, a, y) in holds.items():
        driver = drivers.get(a)
        if driver and driver[1] in holds:
            continue
        # walk forward through the chain (a buffer may fan out to several sinks)
        frontier = [y]
        members = 1
        reached = collections.Counter()
        seen = {name}
        while frontier:
            net = frontier.pop()
            for smaster, sname, spin in sinks.get(net, []):
                if sname in holds and sname not in seen:
                    seen.add(sname)
                    members += 1
                    frontier.append(holds[sname][2])
                elif sname not in holds:
                    kind = sink_kind(smaster, sname, spin)
                    if kind == "logic":
                        kind = through_logic(sname)
                    reached[kind] += 1
            if net in ports:
                reached["output port"] += 1
        kind = reached.most_common(1)[0][0] if reached else "nothing"
        ends[kind] += members
        starts[source_kind(a)] += members
        chain_buffers[kind] += 1

    print(f"hold buffers: {len(holds)}")
    behind_ports = sum(1 for name in holds if name.startswith(args.port_prefix))
    if behind_ports:
        print(f"of them placed behind input ports, each ahead of the port's fanout: {behind_ports}")
    behind_blocks = sum(1 for name in holds if name.startswith(args.block_prefix))
    if behind_blocks:
        print(f"of them placed behind a block's outputs, each ahead of the output's fanout: {behind_blocks}")
    print("by the pin their chain ends on (buffers, chains):")
    for kind, buffers in ends.most_common():
        print(f"  {kind}: {buffers}, {chain_buffers[kind]}")
    print("by what drives their chain:")
    for kind, buffers in starts.most_common():
        print(f"  {kind}: {buffers}")
    if sum(ends.values()) != len(holds):
        sys.exit(f"{sum(ends.values())} buffers classified of {len(holds)}")


if __name__ == "__main__":
    main()
