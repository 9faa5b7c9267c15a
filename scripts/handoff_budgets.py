#!/usr/bin/env python3
"""The block's port budgets by pin group and mode, and its clock insertion delay by corner beside the top's."""
import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

from floorplan import SLICE_PINS

MODES = ("func", "mbist", "shift")
CORNERS = ("ss", "tt", "ff")
COMMAND = re.compile(r"^\s*(set_input_delay|set_output_delay|set_driving_cell|set_load)\s+(.*)$")
PORTS = re.compile(r"\[get_ports\s+(\{[^}]*\}|\S+)\]")
NUMBER = re.compile(r"^-?\d+(?:\.\d+)?(?:e-?\d+)?$")


def port_names(text):
    names = []
    for found in PORTS.findall(text):
        names += found.strip("{}").replace("\\", "").split()
    return names


def read_constraints(path):
    """{port: {"input": {min, max}, "output": {...}, "driver": cell, "load": fF}} from a written SDC."""
    ports = defaultdict(dict)
    lines = Path(path).read_text().replace("\\\n", " ").splitlines()
    for line in lines:
        found = COMMAND.match(line)
        if not found:
            continue
        command, rest = found.groups()
        words = PORTS.sub("", rest).split()
        names = port_names(rest)
        if command in ("set_input_delay", "set_output_delay"):
            value = next(float(word) for word in words if NUMBER.match(word))
            side = "input" if command == "set_input_delay" else "output"
            bounds = [bound for bound in ("min", "max") if f"-{bound}" in words] or ["min", "max"]
            for name in names:
                for bound in bounds:
                    ports[name].setdefault(side, {})[bound] = value
        elif command == "set_driving_cell":
            cell = words[words.index("-lib_cell") + 1]
            for name in names:
                ports[name]["driver"] = cell
        else:
            value = next(float(word) for word in words if NUMBER.match(word))
            for name in names:
                ports[name]["load"] = value
    return ports


def group_of(port):
    stem = port.split("[")[0]
    for groups in SLICE_PINS.values():
        for name, patterns in groups:
            if any(fnmatch.fnmatchcase(stem, pattern) for pattern in patterns):
                return name
    return "other"


def span(values, digits=1):
    values = sorted(set(values))
    if not values:
        return ""
    if len(values) == 1:
        return f"{values[0]:.{digits}f}"
    return f"{values[0]:.{digits}f} to {values[-1]:.{digits}f}"


def read_clock(path):
    """Registers' clock arrival (min, mean, max) and each block clock pin's, in ps."""
    text = Path(path).read_text()
    registers = re.search(r"^registers (\d+) min ([-\d.]+) mean ([-\d.]+) max ([-\d.]+)", text, re.M)
    if not registers:
        raise ValueError(f"{path}: no register line")
    figures = [float(value) for value in registers.groups()[1:]]
    blocks = {name: float(value) for name, value in re.findall(r"^block (\S+) ([-\d.]+)", text, re.M)}
    return int(registers.group(1)), figures, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder with LEVEL_MODE.sdc and LEVEL_clock_CORNER.rpt")
    parser.add_argument("--block", default="eca_slice")
    parser.add_argument("--top", default="eca_top")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    faults = []
    rows = []
    for mode in MODES:
        path = folder / f"{args.block}_{mode}.sdc"
        if not path.is_file():
            faults.append(f"no constraints {path}")
            continue
        ports = read_constraints(path)
        if not ports:
            faults.append(f"{path}: no port constraints read")
        grouped = defaultdict(list)
        for port, figures in ports.items():
            if port != "clk":
                grouped[group_of(port)].append(figures)
        for group in sorted(grouped, key=lambda g: [n for gs in SLICE_PINS.values() for n, _ in gs].index(g)
                            if g != "other" else 99):
            members = grouped[group]
            rows.append({
                "mode": mode, "group": group, "ports": len(members),
                "input_max_ps": span([m["input"]["max"] for m in members if "input" in m]),
                "input_min_ps": span([m["input"]["min"] for m in members if "input" in m]),
                "output_max_ps": span([m["output"]["max"] for m in members if "output" in m]),
                "output_min_ps": span([m["output"]["min"] for m in members if "output" in m]),
                "driver": " ".join(sorted({m["driver"] for m in members if "driver" in m})),
                "load_fF": span([m["load"] for m in members if "load" in m]),
            })

    clocks = []
    for corner in CORNERS:
        try:
            count, (low, mean, high), _ = read_clock(folder / f"{args.block}_clock_{corner}.rpt")
            _, (_, top_mean, _), blocks = read_clock(folder / f"{args.top}_clock_{corner}.rpt")
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        if not blocks:
            faults.append(f"{args.top}_clock_{corner}.rpt names no block clock pin")
            continue
        # a block's registers see the top's arrival at its pin plus its own insertion
        reached = [arrival + mean for arrival in blocks.values()]
        clocks.append({"corner": corner, "registers": count, "insertion_min_ps": f"{low:.1f}",
                       "insertion_mean_ps": f"{mean:.1f}", "insertion_max_ps": f"{high:.1f}",
                       "top_at_block_pins_ps": span(blocks.values()), "top_registers_mean_ps": f"{top_mean:.1f}",
                       "block_registers_less_top_ps": span([value - top_mean for value in reached])})

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        if rows:
            writer.writerow(list(rows[0]))
            writer.writerows([list(row.values()) for row in rows])
        writer.writerow([])
        if clocks:
            writer.writerow(list(clocks[0]))
            writer.writerows([list(row.values()) for row in clocks])

    def table(title, entries):
        lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
        for index, entry in enumerate([list(entries[0])] + [list(map(str, e.values())) for e in entries]):
            for position, cell in enumerate(entry):
                lines.append(f"   {'* -' if position == 0 else '  -'} {cell.replace('_', ' ') if index == 0 else cell}")
        return lines + [""]

    text = [f"{args.block} budgets", "=" * len(f"{args.block} budgets"), "",
            f"Generated by scripts/handoff_budgets.py from {args.block}_MODE.sdc and the clock reports of "
            f"{args.block} and {args.top} in the hand-off folder. Times in ps, loads in fF. Insertion delays "
            "are the late clock arrival at the registers' clock pins from the clock port, without a driver "
            "on the port, as the timing views count them.", ""]
    if rows:
        text += table("Port budgets by pin group and mode", rows)
    if clocks:
        text += table("Clock insertion delay by corner, mode func", clocks)
    Path(args.rst).write_text("\n".join(text))

    for row in rows:
        print(f"{row['mode']:6} {row['group']:14} {row['ports']:4} ports: in max {row['input_max_ps']}, "
              f"min {row['input_min_ps']}; out max {row['output_max_ps']}, min {row['output_min_ps']}; "
              f"{row['driver'] or 'no driver'}, {row['load_fF'] or 'no'} fF")
    for clock in clocks:
        print(f"{clock['corner']}: slice insertion {clock['insertion_mean_ps']} ps (min {clock['insertion_min_ps']}, "
              f"max {clock['insertion_max_ps']}); top at slice pins {clock['top_at_block_pins_ps']} ps, "
              f"top registers {clock['top_registers_mean_ps']} ps; slice registers less top "
              f"{clock['block_registers_less_top_ps']} ps")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
