#!/usr/bin/env python3
"""Hold a placed level to its floorplan, pin and scan targets; exit 1 on any miss."""
import argparse
import fnmatch
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from floorplan import read_settings

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
          "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
SCAN_MASTER = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^DFF")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class Checks:
    def __init__(self, quiet):
        self.failures = []
        self.quiet = quiet

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def note(self, message):
        if not self.quiet:
            print(message)


def read_lef_sizes(paths):
    sizes, classes, pins = {}, {}, {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins[master] = set()
            elif master and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and words[0] == "CLASS" and master not in classes:
                classes[master] = " ".join(words[1:]).rstrip(" ;")
            elif master and words[0] == "PIN":
                pins[master].add(words[1])
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return sizes, classes, pins


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[name] = (master, status, float(x) / units, float(y) / units, orient)
        else:
            components[name] = (master, "UNPLACED", 0.0, 0.0, "N")
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[match.group(1)] = (layer.group(1) if layer else None,
                                float(place.group(1)) / units if place else None,
                                float(place.group(2)) / units if place else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        # connections stand ahead of the first option, wiring after it
        connections = match.group(2).split("+", 1)[0]
        nets[match.group(1)] = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", connections)
    supply_layers = set()
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        # wires only: a zero width marks a lone via, such as those onto a
        # macro's own supply bars, and fill pads the via stacks
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\s+(\d+)\s+\+ SHAPE (\w+)", special.group(1)):
            if int(width) > 0 and shape != "DRCFILL":
                supply_layers.add(layer)
    return die, components, pins, nets, supply_layers


def layer_range(text):
    low, high = text.split("-")
    return LAYER_ORDER.index(low), LAYER_ORDER.index(high)


def box(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def read_plan(path):
    text = Path(path).read_text()
    slots = []
    body = re.search(r"set macro_slots \{(.*?)\n\}", text, re.S).group(1)
    for line in body.strip().splitlines():
        master, entries = line.strip().split(" ", 1)
        for x, y, orient in re.findall(r"\{([-\d.]+) ([-\d.]+) (\w+)\}", entries):
            slots.append((master, float(x), float(y), orient))
    die = [float(v) for v in re.search(r"set die_area \{(.*?)\}", text).group(1).split()]
    return die, slots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--plan", help="plan.tcl of the floorplan stage")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--chains", help="the scan stitch stage's chain report")
    parser.add_argument("--limits", help="signoff limits of the level")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    checks = Checks(args.quiet)
    settings = read_settings(Path(args.flow) / f"{args.level}.cfg.tcl")
    plan_path = args.plan or Path(args.def_file).parent / "plan.tcl"
    plan_die, slots = read_plan(plan_path)
    limits_path = args.limits or f"signoff/{args.level}.limits.toml"
    limits = tomllib.loads(Path(limits_path).read_text())

    platform = Path(args.platform)
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in settings["cell_flavors"]]
    lefs += [platform / "lef" / f"{master}.lef" for master in settings["macro_masters"]]
    lefs += [Path(path) for path in settings.get("extra_lefs", [])]
    sizes, classes, _ = read_lef_sizes(lefs)

    die, components, pins, nets, supply_layers = read_def(args.def_file)

    # die and core
    checks.expect(all(abs(a - b) < 1e-3 for a, b in zip(die, plan_die)),
                  f"die {die} is not the plan's {plan_die}")
    core_area = (die[2] - die[0]) * (die[3] - die[1])

    # every instance placed
    unplaced = [name for name, c in components.items() if c[1] == "UNPLACED"]
    checks.expect(not unplaced, f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")

    # macros: in their slots, in the plan's orientation, apart and inside
    macros = {name: c for name, c in components.items() if classes.get(c[0], "").startswith("BLOCK")}
    macro_boxes = {name: box(c, sizes) for name, c in macros.items()}
    free_slots = list(slots)
    for name, component in sorted(macros.items()):
        master, status, x, y, orient = component
        slot = next((s for s in free_slots if s[0] == master and abs(s[1] - x) < 1e-3 and abs(s[2] - y) < 1e-3), None)
        if checks.expect(slot is not None, f"macro {name} at ({x}, {y}) is in no slot of the plan"):
            free_slots.remove(slot)
            checks.expect(ORIENT[orient] == slot[3],
                          f"macro {name} is {ORIENT[orient]}, the plan has {slot[3]} so that its pins face the logic")
        checks.expect(status in ("FIXED", "FIRM"), f"macro {name} is not fixed")
        bounds = macro_boxes[name]
        checks.expect(bounds[0] >= die[0] - 1e-6 and bounds[1] >= die[1] - 1e-6 and bounds[2] <= die[2] + 1e-6
                      and bounds[3] <= die[3] + 1e-6, f"macro {name} leaves the die")
    checks.expect(not free_slots, f"{len(free_slots)} macro slots left empty")

    # keep-outs: no cell in a macro's halo, and the channels between columns
    halo = settings["macro_halo"]
    channel = settings.get("macro_channel")
    names = sorted(macro_boxes)
    for i, first in enumerate(names):
        a = macro_boxes[first]
        for second in names[i + 1:]:
            b = macro_boxes[second]
            checks.expect(not overlap(a, b), f"macros {first} and {second} overlap")
            side_by_side = a[1] < b[3] and b[1] < a[3]
            if channel and side_by_side:
                gap = max(b[0] - a[2], a[0] - b[2])
                checks.expect(gap >= channel - 0.06, f"channel of {gap:.2f} um between {first} and {second}")
    halos = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macro_boxes.values()]
    intruders = []
    cell_area = tap_area = 0.0
    for name, component in components.items():
        master = component[0]
        kind = classes.get(master, "")
        if kind.startswith("BLOCK"):
            continue
        width, height = sizes[master]
        if kind == "CORE WELLTAP":
            tap_area += width * height
            continue
        if not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
        bounds = box(component, sizes)
        if any(overlap(bounds, h) for h in halos):
            intruders.append(name)
    checks.expect(not intruders, f"{len(intruders)} cells in macro keep-outs, such as {intruders[:3]}")

    # utilization
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    # a level of hardened blocks counts its own cells against the room they leave
    if settings.get("utilization_basis") == "free":
        utilization = 100 * (cell_area + tap_area) / (core_area - macro_area)
    else:
        utilization = 100 * (cell_area + tap_area + macro_area) / core_area
    parts = f"cells {cell_area:.0f} um2, taps {tap_area:.0f}, macros {macro_area:.0f}, core {core_area:.0f}"
    # a level sized for its utilization is held to the plan at both stages,
    # at placement to the share that grows into the plan through the tree
    # and repair
    if "utilization_tolerance" in settings:
        aim = settings["target_utilization"] if args.stage == "routed" else settings["placed_utilization"]
        tolerance = settings["utilization_tolerance"]
        checks.note(f"utilization {utilization:.1f}% ({args.stage}: {aim:.0f} +- {tolerance:.0f}%): {parts}")
        checks.expect(abs(utilization - aim) <= tolerance,
                      f"utilization {utilization:.1f}% is off the {args.stage} aim of {aim:.0f} +- {tolerance:.0f}%")
    else:
        checks.note(f"utilization {utilization:.1f}% (plan {settings['target_utilization']:.0f}%, "
                    f"limit {settings['utilization_limit']:.0f}%): {parts}")
        checks.expect(utilization <= settings["utilization_limit"],
                      f"utilization {utilization:.1f}% over the limit of {settings['utilization_limit']:.0f}%")

    # pins: on their planned edge, layer and place, groups in order
    planned = {}
    for line in Path(args.pins).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, group, edge, layer, x, y = line.split()
        planned[name] = (group, edge, layer, float(x), float(y))
    checks.expect(set(planned) == set(pins), f"ports {sorted(set(pins) ^ set(planned))[:5]} differ from the pin plan")
    allowed = set(settings["pin_layers"] if "pin_layers" in settings else [settings["pin_layer"]])
    edges = defaultdict(list)
    for name, (layer, x, y) in pins.items():
        if name not in planned:
            continue
        group, edge, planned_layer, px, py = planned[name]
        checks.expect(layer == planned_layer and layer in allowed, f"pin {name} on {layer}, not {planned_layer}")
        if checks.expect(x is not None and abs(x - px) < 0.002 and abs(y - py) < 0.002,
                         f"pin {name} at ({x}, {y}), planned at ({px}, {py})"):
            on_edge = {"east": abs(die[2] - x) < 0.5, "west": abs(x - die[0]) < 0.5,
                       "north": abs(die[3] - y) < 0.5, "south": abs(y - die[1]) < 0.5}[edge]
            checks.expect(on_edge, f"pin {name} is not on the {edge} edge")
            edges[edge].append((-y if edge in ("east", "west") else x, group))
    for edge, places in edges.items():
        order = []
        for _, group in sorted(places):
            if not order or order[-1] != group:
                order.append(group)
        checks.expect(len(order) == len(set(order)), f"pin groups interleave on the {edge} edge: {order}")
        checks.note(f"{edge} pins, in order: {' '.join(order)}")

    # layers: the flow's settings and the grid within the level's limits
    top_layer = LAYER_ORDER.index(limits["routing"]["top_layer"])
    top_supply = LAYER_ORDER.index(limits["routing"]["top_supply_layer"])
    for setting in ("signal_layers", "clock_layers"):
        checks.expect(layer_range(settings[setting])[1] <= top_layer,
                      f"{setting} {settings[setting]} pass {limits['routing']['top_layer']}")
    checks.expect(all(LAYER_ORDER.index(layer) <= top_layer for layer in allowed),
                  f"pin layers {sorted(allowed)} pass {limits['routing']['top_layer']}")
    checks.expect(supply_layers and all(LAYER_ORDER.index(layer) <= top_supply for layer in supply_layers),
                  f"supply grid on {sorted(supply_layers)}, limit {limits['routing']['top_supply_layer']}")
    checks.expect(set(settings["supply_layers"]) >= supply_layers,
                  f"supply grid on {sorted(supply_layers)}, settings give {settings['supply_layers']}")

    # scan chains, traced through the netlist
    pin_net = {}
    net_loads = defaultdict(list)
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            net_loads[net].append((inst, pin))
    flops = {name for name, c in components.items() if SCAN_MASTER.match(c[0])}
    plain = sorted(name for name, c in components.items() if PLAIN_FLOP.match(c[0])
                   and not any(fnmatch.fnmatchcase(name, p) for p in settings.get("scan_exclude", [])))
    checks.expect(not plain, f"{len(plain)} flops have no scan twin, such as {plain[:3]}")

    def next_stage(net, seen, blocks=False):
        # the next scan input or scan_out behind a net, through buffers and
        # inverters that repair may have put in
        found = []
        for inst, pin in net_loads[net]:
            if inst == "PIN" and pin.startswith("scan_out["):
                found.append(("port", pin, 0))
            elif inst in flops and pin == "SI":
                found.append(("flop", inst, 0))
            elif blocks and inst in components and classes.get(components[inst][0], "").startswith("BLOCK"):
                found.append(("block", inst, 0))
            elif inst in components and pin == "A" and inst not in seen:
                master = components[inst][0]
                if PASS_CELL.match(master) or INVERTER.match(master):
                    seen.add(inst)
                    output = pin_net.get((inst, "Y"))
                    for kind, name, inversions in next_stage(output, seen, blocks) if output else []:
                        found.append((kind, name, inversions + (1 if INVERTER.match(master) else 0)))
        return found

    scan_inputs = sorted((p for p in pins if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    chained = {}
    lengths = []
    synchronizers = settings.get("synchronizer_first_stages", [])
    # chains of a hardened block pass from port to port through the block
    block_chains = 0
    for port in list(scan_inputs):
        stages = next_stage(pin_net.get(("PIN", port)), set(), blocks=True)
        if any(kind == "block" for kind, _, _ in stages):
            scan_inputs.remove(port)
            block_chains += 1
    for port in scan_inputs:
        index = port[8:-1]
        net = pin_net.get(("PIN", port))
        chain = []
        end = None
        seen = set()
        while net:
            stages = next_stage(net, seen)
            if not checks.expect(len(stages) == 1, f"chain {index} forks or stops after {len(chain)} flops: {stages[:3]}"):
                break
            kind, name, _ = stages[0]
            if kind == "port":
                end = name
                break
            if not checks.expect(name not in chained, f"flop {name} is in chains {chained.get(name)} and {index}"):
                break
            chained[name] = index
            chain.append(name)
            net = pin_net.get((name, "QN"))
        checks.expect(end == f"scan_out[{index}]", f"chain {index} ends on {end}, not scan_out[{index}]")
        if chain:
            checks.expect(not any(fnmatch.fnmatchcase(chain[-1], p) for p in synchronizers),
                          f"chain {index} ends on the synchronizer's first stage {chain[-1]}")
        lengths.append(len(chain))
    chain_count = len(scan_inputs)
    wanted = math.ceil(len(flops) / settings["scan_flop_target"])
    checks.note(f"scan: {len(flops)} flops in {chain_count} chains of {min(lengths, default=0)} to "
                f"{max(lengths, default=0)}; {wanted} chains of {settings['scan_flop_target']:.0f} wanted; "
                f"{block_chains} chains of hardened blocks")
    # the chain count is fixed by the ports at the first synthesis, and later
    # growth is held only by the length limit
    if chain_count != wanted:
        checks.note(f"note: {chain_count} chains for {len(flops)} flops, "
                    f"ceil(flops / {settings['scan_flop_target']:.0f}) is {wanted}")
    checks.expect(max(lengths, default=0) <= settings["scan_flop_limit"],
                  f"chains of up to {max(lengths, default=0)} flops, limit {settings['scan_flop_limit']:.0f}")
    missing = flops - set(chained)
    checks.expect(not missing, f"{len(missing)} scan flops in no chain, such as {sorted(missing)[:3]}")

    # the flow's chain report tells the same order
    if args.chains and Path(args.chains).exists():
        reported = defaultdict(list)
        for line in Path(args.chains).read_text().splitlines():
            index, position, name = line.split()
            reported[index].append(name.replace("\\", ""))
        traced = defaultdict(list)
        for name, index in chained.items():
            traced[index].append(name)
        for index in traced:
            order = {name: n for n, name in enumerate(reported[index])}
            positions = [order.get(name.replace("\\", ""), -1) for name in traced[index]]
            checks.expect(sorted(positions) == list(range(len(positions))) and -1 not in positions,
                          f"chain {index} differs from the chain report")

    # scan_en reaches every scan flop through a tree of buffers or inverter
    # pairs
    fanouts = []
    reached = set()
    inverted = set()
    frontier = [(pin_net.get(("PIN", "scan_en")), 0)]
    visited = set()
    while frontier:
        net, parity = frontier.pop()
        if not net or net in visited:
            continue
        visited.add(net)
        loads = [(i, p) for i, p in net_loads[net] if i != "PIN"]
        fanouts.append(len(loads))
        for inst, pin in loads:
            if inst in flops and pin == "SE":
                (inverted if parity else reached).add(inst)
            elif inst in components and pin == "A":
                master = components[inst][0]
                if PASS_CELL.match(master) or INVERTER.match(master):
                    frontier.append((pin_net.get((inst, "Y")), parity ^ bool(INVERTER.match(master))))
    checks.expect(reached == flops, f"scan_en misses {len(flops - reached - inverted)} scan flops")
    checks.expect(not inverted, f"scan_en reaches {len(inverted)} scan flops inverted")
    checks.note(f"scan_en tree: {len(fanouts)} nets, largest fanout {max(fanouts, default=0)}")
    checks.expect(max(fanouts, default=0) <= settings["scan_tree_fanout_limit"],
                  f"scan_en drives {max(fanouts, default=0)} loads on one net")

    for failure in checks.failures:
        print(f"FAIL {failure}")
    print(f"{args.level}: {'FAIL' if checks.failures else 'PASS'}, {len(checks.failures)} faults")
    return 1 if checks.failures else 0


if __name__ == "__main__":
    sys.exit(main())
