#!/usr/bin/env python3
"""Macro slots and pin places of one level, written as Tcl for the floorplan stage."""
import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

# macro columns of the slice, west to east, each listed north to south. The
# number after the master is its rank among the instances of that master
# sorted by name, so the hold buffer banks and accumulator slots follow
# their index in the RTL.
SLICE_COLUMNS = [
    {"stack": "ends", "macros": [("fakeram_256x64", 0), ("fakeram_256x128", 0)]},
    {"stack": "north", "macros": [("fakeram_256x128", 1)]},
    {"stack": "spread", "macros": [("fakeregfile_128x64", rank) for rank in (0, 2, 4, 6)]},
    {"stack": "spread", "macros": [("fakeregfile_128x64", rank) for rank in (1, 3, 5, 7)]},
]

# pin groups per edge, in the order the edge is walked (north to south on
# east and west, west to east on north and south)
SLICE_PINS = {
    "east": [
        ("ingress", ["in_*"]),
        ("configuration", ["rst_n", "cfg_*", "bist_*", "clk"]),
        ("scan", ["scan_en", "scan_in", "scan_out"]),
        ("completion", ["cpl_*"]),
        ("memory", ["mem_fold_*", "mem_r_*", "mem_w_*"]),
    ],
}

TOP_PINS = {
    "north": [
        ("ingress", ["in_*"]),
        ("clock", ["clk", "rst_n"]),
        ("completion", ["cpl_*"]),
        ("scan", ["scan_en", "scan_in", "scan_out"]),
    ],
    "south": [
        ("memory", ["mem_ar_*", "mem_r_*", "mem_w_*"]),
    ],
}

# slices by rank of instance name: u_slice0 to u_slice3
TOP_SLICES = [("north", "west", "R0"), ("north", "east", "MY"),
              ("south", "west", "R0"), ("south", "east", "MY")]

DBU = 1000


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            words = value[1:-1].split()
            if len(words) % 2 == 0 and all(re.match(r"^[a-z_]+$", w) for w in words[::2]) \
                    and all(re.match(r"^[-0-9.]+$", w) for w in words[1::2]) and words:
                settings[name] = {k: float(v) for k, v in zip(words[::2], words[1::2])}
            else:
                settings[name] = words
        else:
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def lef_size(path, master):
    text = Path(path).read_text()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(master), text, re.S)
    if not match:
        sys.exit(f"{path}: no SIZE for {master}")
    return float(match.group(1)), float(match.group(2))


def read_tracks(path):
    tracks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], map(float, words[3::2])))
        tracks.setdefault(words[1], options)
    return tracks


def read_ports(netlist, module):
    text = Path(netlist).read_text()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"{netlist}: no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        direction, _, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                ports.append((name, [name]))
            else:
                high, low = int(high), int(low)
                step = 1 if low <= high else -1
                ports.append((name, [f"{name}[{bit}]" for bit in range(low, high + step, step)]))
    return ports


def snap(value, grid, mode="down"):
    units = value / grid
    units = math.floor(units + 1e-9) if mode == "down" else math.ceil(units - 1e-9)
    return round(units * grid, 4)


def group_pins(ports, groups):
    taken = set()
    ordered = []
    for name, patterns in groups:
        bits = []
        for pattern in patterns:
            for port, port_bits in ports:
                if port not in taken and fnmatch.fnmatchcase(port, pattern):
                    taken.add(port)
                    bits.extend(port_bits)
        ordered.append((name, bits))
    return ordered, taken


def strap_keepouts(strap, origin, length, clearance):
    keepouts = []
    if not strap:
        return keepouts
    span = 2 * strap["width"] + strap["spacing"]
    position = origin + strap["offset"]
    while position < origin + length:
        keepouts.append((position - clearance, position + span + clearance))
        position += strap["pitch"]
    return keepouts


def free_tracks(low, high, offset, pitch, keepouts):
    first = math.ceil((low - offset) / pitch)
    tracks = []
    position = offset + first * pitch
    while position <= high:
        if not any(a <= position <= b for a, b in keepouts):
            tracks.append(round(position, 4))
        position += pitch
    return tracks


def spread(tracks, groups):
    # one empty slot between groups keeps them apart on the edge
    slots = sum(len(bits) for _, bits in groups) + len(groups) - 1
    if slots > len(tracks):
        sys.exit(f"{slots} pin slots for {len(tracks)} free tracks")
    step = (len(tracks) - 1) / max(slots - 1, 1)
    places = []
    slot = 0
    for name, bits in groups:
        for bit in bits:
            places.append((name, bit, tracks[round(slot * step)]))
            slot += 1
        slot += 1
    return places


def edge_pins(edge, groups, layers, tracks, die, span, keepouts, length):
    width, height = die
    vertical_edge = edge in ("east", "west")
    places = []
    if vertical_edge:
        layer = layers[0]
        track = tracks[layer]
        offset, pitch = track["-y_offset"], track["-y_pitch"]
        candidates = free_tracks(span[0], span[1], offset, pitch, keepouts)
        candidates.reverse()
        x = width - length / 2 if edge == "east" else length / 2
        for group, bit, y in spread(candidates, groups):
            places.append((bit, group, edge, layer, x, y, length, None))
    else:
        # tracks of all pin layers, merged by position
        chosen = []
        for layer in layers:
            track = tracks[layer]
            for x in free_tracks(span[0], span[1], track["-x_offset"], track["-x_pitch"], keepouts):
                chosen.append((x, layer))
        chosen.sort()
        y = height - length / 2 if edge == "north" else length / 2
        positions = [x for x, _ in chosen]
        layer_at = dict(chosen)
        for group, bit, x in spread(positions, groups):
            places.append((bit, group, edge, layer_at[x], x, y, None, length))
    return places


def slice_macros(settings, lef_dir):
    width, height = settings["die_width"], settings["die_height"]
    channel = settings["macro_channel"]
    site_width = 0.054
    m4_pitch = 0.048
    slots = {}
    x = 0.0
    for column in SLICE_COLUMNS:
        sizes = [lef_size(lef_dir / f"{master}.lef", master) for master, _ in column["macros"]]
        column_width = max(w for w, _ in sizes)
        count = len(sizes)
        if column["stack"] == "ends":
            ys = [height - sizes[0][1], 0.0]
        elif column["stack"] == "north":
            ys = [height - sizes[0][1]]
        else:
            gap = (height - sum(h for _, h in sizes)) / (count - 1)
            ys = []
            y = height
            for _, h in sizes:
                y -= h
                ys.append(y)
                y -= gap
            ys[-1] = 0.0
        # pins of the macros sit on M4 tracks only if the macro is on the M4 pitch
        for (master, rank), (w, h), y in zip(column["macros"], sizes, ys):
            y = snap(max(y, 0.0), m4_pitch)
            slots.setdefault(master, {})[rank] = (round(x, 4), y, "MY", w, h)
        x = snap(x + column_width + channel, site_width, "up")
    logic = width - (x - channel)
    return {master: [ranks[r] for r in sorted(ranks)] for master, ranks in slots.items()}, logic


def top_macros(settings, slice_settings):
    slice_width, slice_height = slice_settings["die_width"], slice_settings["die_height"]
    spine = settings["spine_width"]
    edge_channel = settings["edge_channel"]
    middle_channel = settings["middle_channel"]
    m6_pitch = 0.064
    width = snap(2 * slice_width + spine, 0.054, "up")
    # channels round down to the grids, so none is wider than planned
    south_y = snap(edge_channel, m6_pitch, "down")
    north_y = snap(south_y + slice_height + middle_channel, m6_pitch, "down")
    height = snap(north_y + slice_height + edge_channel, 0.27, "down")
    slots = []
    for row, side, orient in TOP_SLICES:
        x = 0.0 if side == "west" else round(width - slice_width, 4)
        y = north_y if row == "north" else south_y
        slots.append((x, y, orient, slice_width, slice_height))
    return {"eca_slice": slots}, (width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    settings = read_settings(Path(args.flow) / f"{args.level}.cfg.tcl")
    tracks = read_tracks(platform / "openRoad" / "make_tracks.tcl")
    ports = read_ports(args.netlist, args.level)

    if args.level == "eca_slice":
        slots, logic = slice_macros(settings, platform / "lef")
        die = (settings["die_width"], settings["die_height"])
        pin_groups = SLICE_PINS
        layers = [settings["pin_layer"]]
        keepout_strap = settings.get("m6_strap")
    else:
        slice_settings = read_settings(Path(args.flow) / "eca_slice.cfg.tcl")
        slots, die = top_macros(settings, slice_settings)
        logic = settings["spine_width"]
        pin_groups = TOP_PINS
        layers = settings["pin_layers"]
        keepout_strap = None
        # pins on these layers take every other track of the north and south
        # edges: on neighbouring tracks, their access wires one layer down
        # broke the end-of-line rule, which detailed routing could not mend
        for layer in settings.get("pin_sparse_layers", []):
            tracks[layer] = dict(tracks[layer], **{"-x_pitch": 2 * tracks[layer]["-x_pitch"]})

    length = settings["pin_length"]
    margin = settings["pin_margin"]
    places = []
    taken = set()
    for edge, groups in pin_groups.items():
        ordered, names = group_pins(ports, groups)
        taken |= names
        if edge in ("east", "west"):
            span = (margin, die[1] - margin)
            keepouts = strap_keepouts(keepout_strap, 0.0, die[1], 0.1)
        else:
            # pins stand over the spine and spill into the channels only as
            # far as their count needs at a share of the vertical tracks
            count = sum(len(bits) for _, bits in ordered)
            per_um = sum(1 / tracks[layer]["-x_pitch"] for layer in layers)
            needed = count / (settings["pin_track_share"] * per_um)
            centre = die[0] / 2
            half = max(needed, logic - 2 * margin) / 2
            span = (max(margin, centre - half), min(die[0] - margin, centre + half))
            keepouts = []
        places += edge_pins(edge, ordered, layers, tracks, die, span, keepouts, length)
    missing = [name for name, _ in ports if name not in taken]
    if missing:
        sys.exit(f"ports in no pin group: {' '.join(missing)}")

    lines = [f"set die_area {{0 0 {die[0]} {die[1]}}}", f"set logic_width {logic:.3f}", "", "set macro_slots {"]
    for master, master_slots in slots.items():
        entries = " ".join(f"{{{x:.3f} {y:.3f} {orient}}}" for x, y, orient, _, _ in master_slots)
        lines.append(f"  {master} {{{entries}}}")
    lines += ["}", "", "set pin_places {"]
    for bit, group, edge, layer, x, y, w, h in places:
        size = f"{w} 0.032" if w else f"0.032 {h}"
        if layer == "M5" and not w:
            size = f"0.024 {h}"
        lines.append(f"  {{{{{bit}}} {layer} {x:.3f} {y:.3f} {{{size}}}}}")
    lines.append("}")
    Path(args.tcl).parent.mkdir(parents=True, exist_ok=True)
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    Path(args.pins).parent.mkdir(parents=True, exist_ok=True)
    with open(args.pins, "w") as handle:
        handle.write(f"# {args.level} pin order, generated by scripts/floorplan.py from the netlist's ports and "
                     f"flow/{args.level}.cfg.tcl; positions are pin centres from the die's lower left corner\n")
        handle.write("# pin group edge layer x_um y_um\n")
        for bit, group, edge, layer, x, y, _, _ in places:
            handle.write(f"{bit} {group} {edge} {layer} {x:.3f} {y:.3f}\n")


if __name__ == "__main__":
    main()
