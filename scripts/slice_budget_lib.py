#!/usr/bin/env python3
"""Liberty view of eca_slice from its port budgets alone, for the top's synthesis before the slice's own views exist.

Every slice port is registered next to its pin, so the slice is a box whose inputs must arrive by the top's share
of the cycle and whose outputs leave after the slice's share. The scan ports pass straight to top ports, where the
two budgets would overlap, so they get the figure of a pin register instead.
"""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("ports", help="port list as JSON, modules -> eca_slice -> ports")
parser.add_argument("--period", type=float, default=1000.0, help="ps")
parser.add_argument("--top-share", type=float, default=0.45, help="share of the cycle the top has at each port")
parser.add_argument("--pin-register", type=float, default=100.0, help="ps, clock to output and setup at scan ports")
parser.add_argument("--area", type=float, default=109 * 163, help="um2, the slice core")
args = parser.parse_args()

with open(args.ports) as handle:
    ports = json.load(handle)["modules"]["eca_slice"]["ports"]

late = args.period * (1 - args.top_share)


def scalar(name, value):
    return f'{name} (scalar) {{ values ("{value:.1f}"); }}'


def timing(direction, figure):
    if direction == "input":
        return [
            'timing () { related_pin : "clk"; timing_type : setup_rising;',
            f'  {scalar("rise_constraint", figure)} {scalar("fall_constraint", figure)} }}',
            'timing () { related_pin : "clk"; timing_type : hold_rising;',
            f'  {scalar("rise_constraint", 0.0)} {scalar("fall_constraint", 0.0)} }}',
        ]
    return [
        'timing () { related_pin : "clk"; timing_type : rising_edge;',
        f'  {scalar("cell_rise", figure)} {scalar("cell_fall", figure)}',
        f'  {scalar("rise_transition", 20.0)} {scalar("fall_transition", 20.0)} }}',
    ]


lines = [
    "library (eca_slice_budget) {",
    "  delay_model : table_lookup;",
    '  time_unit : "1ps";',
    "  capacitive_load_unit (1, ff);",
    '  voltage_unit : "1V";',
    '  current_unit : "1mA";',
    '  leakage_power_unit : "1nW";',
    '  pulling_resistance_unit : "1kohm";',
    "  nom_process : 1.0;",
    "  nom_voltage : 0.63;",
    "  nom_temperature : 100.0;",
    "  input_threshold_pct_rise : 50.0;",
    "  input_threshold_pct_fall : 50.0;",
    "  output_threshold_pct_rise : 50.0;",
    "  output_threshold_pct_fall : 50.0;",
    "  slew_lower_threshold_pct_rise : 10.0;",
    "  slew_upper_threshold_pct_rise : 90.0;",
    "  slew_lower_threshold_pct_fall : 10.0;",
    "  slew_upper_threshold_pct_fall : 90.0;",
]
widths = sorted({len(port["bits"]) for port in ports.values() if len(port["bits"]) > 1})
for width in widths:
    lines.append(f"  type (bus{width}) {{ base_type : array; data_type : bit; bit_width : {width}; "
                 f"bit_from : {width - 1}; bit_to : 0; downto : true; }}")
lines += ["  cell (eca_slice) {", f"    area : {args.area:.1f};"]
for name, port in ports.items():
    direction = port["direction"]
    width = len(port["bits"])
    if name == "clk":
        lines.append("    pin (clk) { direction : input; clock : true; capacitance : 2.0; }")
        continue
    head = f"    bus ({name}) {{ bus_type : bus{width};" if width > 1 else f"    pin ({name}) {{"
    lines.append(f"{head} direction : {direction};" + (" capacitance : 1.0;" if direction == "input" else ""))
    figure = args.pin_register if name.startswith("scan_") else late
    lines += ["      " + line for line in timing(direction, figure)]
    lines.append("    }")
lines += ["  }", "}"]
print("\n".join(lines))
