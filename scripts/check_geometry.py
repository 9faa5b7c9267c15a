#!/usr/bin/env python3
"""Channel widths and aspect ratios of the top's floorplan, from its DEF; exit 1 on any miss."""
import argparse
import sys
from fractions import Fraction

from check_floorplan import box, read_def, read_lef_sizes


def ratio(text):
    width, height = text.split(":")
    return Fraction(int(width), int(height))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF")
    parser.add_argument("--block", required=True, help="master of the slice")
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--edge-channel", type=float, required=True, help="um, north and south")
    parser.add_argument("--middle-channel", type=float, required=True, help="um, between the pairs")
    parser.add_argument("--grid", type=float, required=True,
                        help="um a channel may exceed its width by, for the snap to rows and tracks")
    parser.add_argument("--block-aspect", type=ratio, required=True, help="width:height")
    parser.add_argument("--top-aspect", type=ratio, required=True, help="width:height")
    parser.add_argument("--aspect-tolerance", type=float, required=True, help="percent")
    args = parser.parse_args()

    faults = []
    sizes, _, _ = read_lef_sizes([args.block_lef])
    if args.block not in sizes:
        print(f"FAIL no SIZE of {args.block} in {args.block_lef}")
        return 1
    die, components, _, _, _ = read_def(args.def_file)
    boxes = sorted((box(component, sizes), name) for name, component in components.items()
                   if component[0] == args.block)
    if len(boxes) != 4:
        print(f"FAIL {len(boxes)} instances of {args.block} in {args.def_file}, 4 expected")
        return 1

    # two pairs, each on one row of the die
    boxes.sort(key=lambda entry: (entry[0][1], entry[0][0]))
    south, north = boxes[:2], boxes[2:]
    for pair in (south, north):
        (first, first_name), (second, second_name) = pair
        if abs(first[1] - second[1]) > 1e-3:
            faults.append(f"{first_name} and {second_name} stand at y {first[1]:.3f} and {second[1]:.3f}")
    channels = [
        ("south", south[0][0][1] - die[1], args.edge_channel),
        ("middle", min(b[1] for b, _ in north) - max(b[3] for b, _ in south), args.middle_channel),
        ("north", die[3] - max(b[3] for b, _ in north), args.edge_channel),
    ]
    print(f"{'channel':8} {'width um':>9} {'planned':>8} {'at most':>8}")
    for name, width, planned in channels:
        print(f"{name:8} {width:9.3f} {planned:8.2f} {planned + args.grid:8.2f}")
        if width > planned + args.grid + 1e-6:
            faults.append(f"{name} channel {width:.3f} um, at most {planned + args.grid:.2f}")
        if width < 0:
            faults.append(f"{name} channel is negative ({width:.3f} um): the pairs overlap")

    # aspect ratios, width to height
    block_width, block_height = sizes[args.block]
    shapes = [(args.block, block_width, block_height, args.block_aspect),
              ("die", die[2] - die[0], die[3] - die[1], args.top_aspect)]
    print(f"{'shape':10} {'width':>8} {'height':>8} {'ratio':>7} {'planned':>8} {'off %':>6}")
    for name, width, height, planned in shapes:
        off = 100 * (width / height / float(planned) - 1)
        print(f"{name:10} {width:8.2f} {height:8.2f} {width / height:7.4f} "
              f"{planned.numerator}:{planned.denominator:<6} {off:6.2f}")
        if abs(off) > args.aspect_tolerance:
            faults.append(f"{name} is {width:.2f} x {height:.2f} um, {off:+.2f}% off "
                          f"{planned.numerator}:{planned.denominator}, tolerance {args.aspect_tolerance:.0f}%")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"floor geometry: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
