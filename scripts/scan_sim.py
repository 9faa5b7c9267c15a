#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist in Verilator, optionally with one capture
cycle between two shifts; exit 1 on any wrong bit."""
import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

from capture_cones import Cones, read_liberty
from netlist_connections import Netlist

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_PORT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
THRESHOLDS = ("R", "L", "SL")
UDP_FLOP = re.compile(r"^(\s*)altos_dff \((\w+), \w+, (\w+), (\w+), \w+\);", re.M)


def read_chains(path):
    lengths = defaultdict(int)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            raise ValueError(f"{path}:{number}: not 'chain position flop': {line!r}")
        lengths[int(words[0])] += 1
    if not lengths:
        raise ValueError(f"{path}: no chains")
    return dict(lengths)


def read_chain_flops(path):
    """Flop names of each chain, from scan input to scan output."""
    chains = defaultdict(dict)
    for line in Path(path).read_text().splitlines():
        chain, position, flop = line.split()
        chains[int(chain)][int(position)] = flop.replace("\\", "")
    return {chain: [flops[p] for p in sorted(flops)] for chain, flops in chains.items()}


def chain_inversions(top, driver, flops, chain, faults):
    """Inverters ahead of each flop's SI and behind the last flop's QN, traced through the netlist."""

    def back(net):
        inversions = 0
        for _ in range(100):
            found = driver.get(net)
            if found is None or not (BUFFER.match(found[1]) or INVERTER.match(found[1])):
                return (found[0] if found else net), inversions
            inversions += bool(INVERTER.match(found[1]))
            net = top.pin_bit(found[0], "A", 0)
        return None, inversions

    inversions = []
    for position, flop in enumerate(flops):
        source, count = back(top.pin_bit(flop, "SI", 0))
        expected = f"scan_in[{chain}]" if position == 0 else flops[position - 1]
        if source != expected:
            faults.append(f"chain {chain} position {position}: SI of {flop} comes from {source}, not {expected}")
        inversions.append(count)
    source, count = back(f"scan_out[{chain}]")
    if source != flops[-1]:
        faults.append(f"scan_out[{chain}] comes from {source}, not {flops[-1]}")
    return inversions, count


def cell_models(files, folder):
    """Copies of the kit's models for every threshold voltage.

    The kit's sequential UDP is replaced by a non-blocking register, because
    Verilator evaluates a UDP flop as blocking logic and a shift chain then
    races through several flops in one edge."""
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in files:
        text = Path(source).read_text()
        text, replaced = UDP_FLOP.subn(r"\1reg \2_state;\n\1always @(posedge \3) \2_state <= \4;\n"
                                      r"\1assign \2 = \2_state;", text)
        if "module SDFH" in text and not replaced:
            raise ValueError(f"{source}: no flop primitive found to replace")
        for threshold in THRESHOLDS:
            copy = folder / f"{Path(source).stem}_{threshold}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            copies.append(copy)
    return copies


def block_model(netlist, lengths, path):
    """Scan model of a hardened block: every chain a string of inverting flops."""
    lines = [f"module {netlist.name} ("]
    lines.append(",\n".join(f"  {port}" for port in netlist.ports) + ");")
    for port, (direction, width) in netlist.ports.items():
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{port};")
    for port, (direction, _) in netlist.ports.items():
        if direction == "output" and port != "scan_out":
            lines.append(f"  assign {port} = '0;")
    for chain, length in sorted(lengths.items()):
        shifted = f"{{~chain_{chain}[{length - 2}:0], scan_in[{chain}]}}" if length > 1 else f"scan_in[{chain}]"
        lines.append(f"  reg [{length - 1}:0] chain_{chain};")
        lines.append(f"  always @(posedge clk) if (scan_en) chain_{chain} <= {shifted};")
        lines.append(f"  assign scan_out[{chain}] = ~chain_{chain}[{length - 1}];")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def trace(net, top, pass_loads, pass_driver, forward):
    """Top port bit reached from a net through buffers and inverters, with the inversions."""
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        port = SCAN_PORT.match(net)
        if port and port.group(1) == ("out" if forward else "in"):
            return int(port.group(2)), inversions
        if forward:
            cells = pass_loads.get(net, [])
            if len(cells) != 1:
                return None, f"{net} has {len(cells)} buffer loads"
            name = cells[0]
            net = top.pin_bit(name, "Y", 0)
        else:
            name = pass_driver.get(net)
            if name is None:
                return None, f"{net} is not driven by a buffer or a port"
            net = top.pin_bit(name, "A", 0)
        inversions += bool(INVERTER.match(top.instances[name][0]))
    return None, f"loop at {net}"


def block_ports(top, block_name, block_chains, top_chains, faults):
    """Top scan port of each chain of each block instance, held to a straight order."""
    pass_loads, pass_driver = defaultdict(list), {}
    for name, (cell, pins) in top.instances.items():
        if BUFFER.match(cell) or INVERTER.match(cell):
            for net in pins.get("A", []):
                pass_loads[net].append(name)
            for net in pins.get("Y", []):
                pass_driver[net] = name
    blocks = sorted(name for name, (cell, _) in top.instances.items() if cell == block_name)
    mapping = {}
    for rank, name in enumerate(blocks):
        base = top_chains + rank * block_chains
        straight = True
        for chain in range(block_chains):
            for pin, forward in (("scan_in", False), ("scan_out", True)):
                net = top.pin_bit(name, pin, chain)
                port, inversions = trace(net, top, pass_loads, pass_driver, forward) if net else (None, "open")
                if port is None:
                    faults.append(f"{name}/{pin}[{chain}]: {inversions}")
                    straight = False
                elif port != base + chain or inversions % 2:
                    faults.append(f"{name}/{pin}[{chain}] meets {pin}[{port}] with {inversions} inversions, "
                                  f"not {pin}[{base + chain}] straight")
                    straight = False
            mapping[base + chain] = (name, chain)
        print(f"{name}: chains 0 to {block_chains - 1} on scan ports {base} to {base + block_chains - 1}, "
              f"{'straight' if straight else 'NOT straight'}")
    return mapping


def check_capture(args, top, rows, pattern, cycles, own_chains, holds):
    """Compare the bits shifted out after the capture edge with the cones' values; returns the wrong bits.

    Before the capture, position i of a chain holds the bit that entered at
    edge cycles - i, passed through the inversions of the positions ahead
    of it. After it, each flop with a known cone value holds that value,
    and t edges later it shows at scan_out through the remaining positions."""
    faults = []
    chains = read_chain_flops(args.chains)
    width = len(rows[0])
    cones = Cones(top, read_liberty(args.liberty))
    driver = {}
    for name, (cell, pins) in top.instances.items():
        for pin in ("Y", "QN"):
            for net in pins.get(pin, []):
                driver[net] = (name, cell)
    state, order = {}, {}
    for chain in range(own_chains):
        flops = chains[chain]
        inversions, after_last = chain_inversions(top, driver, flops, chain, faults)
        order[chain] = (flops, inversions, after_last)
        parity = 0
        for position, flop in enumerate(flops):
            parity ^= (inversions[position] & 1) ^ (position > 0)
            state[flop] = pattern[cycles - 1 - position][chain] ^ parity
    missing = set(cones.flops) - set(state)
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[:3]}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return len(faults)

    # ports as held through the capture edge
    ports = {}
    for port, (direction, port_width) in top.ports.items():
        if direction != "input" or port == "clk":
            continue
        for index, net in enumerate(top.port_bits(port)):
            if port == "scan_in":
                ports[net] = pattern[cycles][index]
            elif port == args.capture:
                ports[net] = 0
            else:
                held = int(holds.get(port, "0"), 0)
                ports[net] = (held >> index) & 1
    shift_ports = dict(ports)
    shift_ports.update({net: 1 for net in top.port_bits(args.capture)})
    after = cones.capture(ports, state, shift_ports)

    known = [flop for flop in after if after[flop] is not None]
    changed = sum(1 for flop in known if after[flop] != state[flop])
    compared = wrong = 0
    for chain, (flops, inversions, after_last) in order.items():
        length = len(flops)
        chain_wrong = 0
        for shift in range(length):
            source = length - 1 - shift
            bit = after[flops[source]]
            if bit is None:
                continue
            passed = shift + sum(inversions[source + 1:]) + 1 + after_last
            expected = bit ^ (passed & 1)
            seen = rows[cycles + shift][width - 1 - chain]
            compared += 1
            if seen not in "01" or int(seen) != expected:
                chain_wrong += 1
        if chain_wrong:
            print(f"FAIL capture on scan_out[{chain}]: {chain_wrong} bits wrong")
        wrong += chain_wrong
    print(f"{top.name}: capture with {args.capture} low for one edge, {len(known)} of {len(after)} flops with a "
          f"known cone value ({changed} of them differ from the shifted-in value), {compared} bits compared, "
          f"{wrong} wrong")
    if not changed:
        print("FAIL no compared flop captures a value other than the one shifted in")
        return wrong + 1
    return wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the level: chain, position, flop")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models, R threshold")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--block", nargs=3, metavar=("NAME", "NETLIST", "CHAINS"),
                        help="hardened block, simulated as its chains alone")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--bits", type=int, default=64, help="bits compared on every chain")
    parser.add_argument("--capture", metavar="PORT",
                        help="scan enable, held low for one capture cycle after the shift")
    parser.add_argument("--liberty", nargs="*", default=[], help="the kit's Liberty, for the cells' functions")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    faults = []

    # chains by scan port
    top = Netlist(args.netlist)
    lengths = read_chains(args.chains)
    own_chains = len(lengths)
    sources = [Path(args.netlist).resolve()]
    if args.block:
        block_name, block_netlist, block_report = args.block
        block = Netlist(block_netlist)
        block_lengths = read_chains(block_report)
        mapping = block_ports(top, block_name, len(block_lengths), len(lengths), faults)
        for port, (_, chain) in mapping.items():
            lengths[port] = block_lengths[chain]
        block_model(block, block_lengths, out / f"{block_name}_scan.v")
        sources.append(out / f"{block_name}_scan.v")
    width = top.ports.get("scan_in", (None, 0))[1]
    if width != top.ports.get("scan_out", (None, 0))[1] or not width:
        faults.append(f"scan_in and scan_out widths differ or are missing in {args.netlist}")
    if sorted(lengths) != list(range(width)):
        faults.append(f"{len(lengths)} chains known for {width} scan ports")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"{top.name}: FAIL before simulation, {len(faults)} faults")
        return 1

    # pattern and bench
    rng = random.Random(args.seed)
    cycles = max(lengths.values()) + args.bits
    edges = cycles + 1 + max(lengths[port] for port in range(own_chains)) if args.capture else cycles
    pattern = [[rng.getrandbits(1) for _ in range(width)] for _ in range(edges)]
    (out / "pattern.mem").write_text("".join("".join(str(row[port]) for port in reversed(range(width))) + "\n"
                                             for row in pattern))
    holds = dict(hold.split("=") for hold in args.hold)
    bench = ["`timescale 1ns/1ps", "module scan_bench;", "  logic clk = 1'b0;",
             f"  logic [{width - 1}:0] pattern [{edges}];", "  integer shifted;"]
    connections = []
    for port, (direction, port_width) in top.ports.items():
        range_text = f"[{port_width - 1}:0] " if port_width else ""
        if port == "clk":
            pass
        elif direction == "input" and port != "scan_in":
            bench.append(f"  logic {range_text}{port} = {holds.get(port, '0')};")
        else:
            bench.append(f"  logic {range_text}{port};")
        connections.append(f".{port}({port})")
    bench.append(f"  {top.name} u_dut ({', '.join(connections)});")
    bench += ["  initial begin",
              f"    $readmemb(\"{out / 'pattern.mem'}\", pattern);",
              f"    shifted = $fopen(\"{out / 'shifted.txt'}\", \"w\");",
              "    scan_in = pattern[0];",
              f"    for (int cycle = 1; cycle <= {edges}; cycle++) begin",
              "      #5 clk = 1'b1;",
              "      #5 clk = 1'b0;",
              "      $fdisplay(shifted, \"%b\", scan_out);",
              f"      if (cycle < {edges}) scan_in = pattern[cycle];"]
    if args.capture:
        bench.append(f"      {args.capture} = cycle == {cycles} ? 1'b0 : 1'b1;")
    bench += ["    end",
              "    $fclose(shifted);",
              "    $finish;",
              "  end",
              "endmodule"]
    (out / "scan_bench.sv").write_text("\n".join(bench) + "\n")

    # build and run
    files = cell_models(args.cells, out / "cells") + [Path(model).resolve() for model in args.models] + sources
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.jobs),
               "--Mdir", str(out / "obj"), "--top-module", "scan_bench", "-o", "scan_bench",
               str(out / "scan_bench.sv")] + [str(path) for path in files]
    (out / "shifted.txt").unlink(missing_ok=True)
    with open(out / "verilator.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out)
        if built.returncode:
            print(f"FAIL verilator exit {built.returncode}, see {out / 'verilator.log'}")
            return 1
        ran = subprocess.run([str(out / "obj" / "scan_bench"), "+verilator+rand+reset+2",
                              f"+verilator+seed+{args.seed}"], stdout=log, stderr=subprocess.STDOUT, cwd=out)
    if ran.returncode or not (out / "shifted.txt").exists():
        print(f"FAIL simulation exit {ran.returncode}, see {out / 'verilator.log'}")
        return 1

    # compare: after edge e, scan_out[k] shows the bit shifted in at edge
    # e - L + 1, inverted once for each of the L flops
    rows = (out / "shifted.txt").read_text().split()
    if len(rows) != edges or any(len(row) != width for row in rows):
        print(f"FAIL {out / 'shifted.txt'} holds {len(rows)} rows, {edges} of {width} bits expected")
        return 1
    wrong = defaultdict(int)
    compared = 0
    for port, length in lengths.items():
        for edge in range(length, cycles + 1):
            seen = rows[edge - 1][width - 1 - port]
            expected = pattern[edge - length][port] ^ (length & 1)
            compared += 1
            if seen not in "01" or int(seen) != expected:
                wrong[port] += 1
    for port in sorted(wrong):
        print(f"FAIL scan_out[{port}]: {wrong[port]} of {cycles - lengths[port] + 1} bits wrong, "
              f"chain of {lengths[port]} flops")
    print(f"{top.name}: {width} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
          f"{cycles} shift cycles at 10 ns, {compared} bits compared, {sum(wrong.values())} wrong")
    if args.capture:
        wrong["capture"] = check_capture(args, top, rows, pattern, cycles, own_chains, holds)
    print(f"{top.name}: {'FAIL' if any(wrong.values()) else 'PASS'}")
    return 1 if any(wrong.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
