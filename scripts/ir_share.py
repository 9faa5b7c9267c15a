#!/usr/bin/env python3
"""Static drop of each level against its share of the chip's budget, from the sign-off reports; exit 1 on a miss."""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


def level_drop(report_path, limits_path):
    """(drop, share) of a level in percent of the supply."""
    share = tomllib.loads(Path(limits_path).read_text())["limits"]["ir_drop_pct"]
    report = json.loads(Path(report_path).read_text())
    if "ir" not in report.get("checks", {}):
        raise ValueError(f"{report_path} holds no ir check (verdict {report.get('verdict')})")
    # a level with hardened blocks counts their power only where its power
    # check took each block's own run; else its drop leaves them out. A block
    # run that did not pass (open on pending items, or failed at a release
    # on its mutants alone) still gives its power, and the power check then
    # says so for each block, as in "each eca_slice counts with the 113.8 mW
    # of its own run".
    levels = report["checks"].get("levels", {}).get("status")
    if levels not in (None, "pass", "n/a"):
        notes = report["checks"].get("power", {}).get("notes", [])
        counted = [note for note in notes if re.fullmatch(r"each \S+ counts with the [0-9.]+ mW of its own run", note)]
        blocks = report["checks"]["levels"].get("items", [])
        if not blocks or len(counted) < len(blocks):
            raise ValueError(f"{report_path}: the levels check is {levels} and the power check does not count "
                             "every hardened block with its own run, so the ir figure leaves them out")
        for note in counted:
            print(f"note: {report_path}: levels check {levels}; the power check says: {note}")
    drop = report["checks"]["ir"].get("figures", {}).get("ir_drop_pct", {}).get("value")
    if drop is None:
        raise ValueError(f"{report_path}: the ir check gives no ir_drop_pct "
                         f"(status {report['checks']['ir'].get('status')})")
    return float(drop), float(share)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="REPORT_JSON=LIMITS_TOML")
    parser.add_argument("--total-pct", type=float, required=True, help="the chip's static drop budget")
    args = parser.parse_args()

    faults = []
    total = 0.0
    print(f"{'level':10} {'drop %':>7} {'share %':>8}  report")
    for entry in args.levels:
        report_path, limits_path = entry.split("=", 1)
        level = Path(limits_path).name.split(".")[0]
        try:
            drop, share = level_drop(report_path, limits_path)
        except (OSError, KeyError, ValueError) as error:
            faults.append(f"{level}: {type(error).__name__} {error}")
            continue
        total += drop
        print(f"{level:10} {drop:7.3f} {share:8.2f}  {report_path}")
        if drop > share:
            faults.append(f"{level}: drop {drop:.3f}% over its share of {share:.2f}%")
    print(f"{'sum':10} {total:7.3f} {args.total_pct:8.2f}")
    if total > args.total_pct:
        faults.append(f"levels add up to {total:.3f}%, over {args.total_pct:.2f}%")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"ir share: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
