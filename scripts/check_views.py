#!/usr/bin/env python3
"""Hold each level's timing views to their corners: supply voltage, and clock to output faster at FF than at SS."""
import argparse
import re
import sys
from pathlib import Path

CORNERS = {"ss": 0.63, "tt": 0.70, "ff": 0.77}
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")


def clock_to_output(path):
    """Smallest late clock-to-output delay of each output pin, in the library's time unit.

    Views of this flow carry two groups for each arc: the early one with an
    sdf_cond, the late one without."""
    delays = {}
    pin = None
    group = None
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        found = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if found:
            pin = found.group(1)
            continue
        if re.match(r"timing\s*\(", stripped):
            group = {"related": None, "type": None, "early": False, "table": None}
            continue
        if group is None:
            continue
        if stripped.startswith("related_pin"):
            group["related"] = stripped.split(":")[1].strip(' ";')
        elif stripped.startswith("timing_type"):
            group["type"] = stripped.split(":")[1].strip(' ";')
        elif stripped.startswith("sdf_cond"):
            group["early"] = True
        elif stripped.startswith(("cell_rise", "cell_fall")):
            group["table"] = "delay"
        elif group["table"] == "delay" and stripped.startswith("values"):
            first = float(NUMBER.findall(stripped.split("(", 1)[1])[0])
            group["table"] = None
            if group["type"] == "rising_edge" and group["related"] == "clk" and not group["early"] and pin:
                delays[pin] = min(delays.get(pin, first), first)
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", metavar="NAME=FOLDER", help="level and the folder of NAME_ss.lib and the others")
    args = parser.parse_args()

    faults = []
    for entry in args.views:
        level, folder = entry.split("=", 1)
        delays = {}
        for corner, volts in CORNERS.items():
            path = Path(folder) / f"{level}_{corner}.lib"
            if not path.is_file():
                faults.append(f"{level}: no view {path}")
                continue
            text = path.read_text()
            nominal = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
            if not nominal or abs(float(nominal.group(1)) - volts) > 0.005:
                faults.append(f"{path}: nom_voltage {nominal.group(1) if nominal else 'missing'}, {volts} expected")
            delays[corner] = clock_to_output(path)
            if not delays[corner]:
                faults.append(f"{path}: no clock-to-output arc read")
        if len(delays) < 3 or not all(delays.values()):
            continue
        pins = sorted(set(delays["ss"]) & set(delays["tt"]) & set(delays["ff"]))
        if len(pins) != len(delays["ss"]):
            faults.append(f"{level}: the corners' views have different outputs")
        slow = [pin for pin in pins if not delays["ff"][pin] < delays["tt"][pin] < delays["ss"][pin]]
        for pin in slow[:5]:
            faults.append(f"{level} {pin}: clock to output ff {delays['ff'][pin]:.1f}, tt {delays['tt'][pin]:.1f}, "
                          f"ss {delays['ss'][pin]:.1f}, not faster at each faster corner")
        figures = ", ".join(f"{corner} {min(delays[corner].values()):.1f} to {max(delays[corner].values()):.1f}"
                            for corner in CORNERS)
        print(f"{level}: {len(pins)} outputs, clock to output {figures} ps, {len(slow)} not ordered by corner")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"views: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
