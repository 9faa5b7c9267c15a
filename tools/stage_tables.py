#!/usr/bin/env python3
"""Stage slack, buffer, routing and utilization tables of a layout build, in reStructuredText."""
import argparse
import re
import sys
from pathlib import Path

LEVELS = (("eca_slice", "Slice"), ("eca_top", "Top"))
MODES = ("func", "mbist", "shift")
CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT", "SS": "SS", "FF": "FF", "TT": "TT"}
COLUMNS = ("mode", "corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns")
REQUIRED = ("timing_cts.rpt", "timing_final.rpt")
NOT_FOUND = "not found"

STAGES = (
    ("global placement", "timing_global_place.rpt", "placement, ideal clock"),
    ("placement repair", "timing_place_repair.rpt", "placement, ideal clock"),
    ("detailed placement", "timing_detail_place.rpt", "placement, ideal clock"),
    ("clock tree, before repair", "timing_cts_tree.rpt", "placement"),
    ("clock tree, repaired", "timing_cts.rpt", "placement"),
    ("global route, before repair", "timing_global_route_first.rpt", "global routes"),
    ("global route, repaired", "timing_global_route.rpt", "global routes"),
    ("final", "timing_final.rpt", "extracted"),
)
HOLD_STAGES = STAGES[3:]

# the slice's setup table has always left out detailed placement and the
# tree before repair, so these rows stay out even where the reports exist
SETUP_STAGES = {
    "eca_slice": tuple(stage for stage in STAGES if stage[0] not in ("detailed placement", "clock tree, before repair")),
    "eca_top": STAGES,
}
SETUP_COLUMNS = (("func", "SS"), ("mbist", "SS"), ("shift", "SS"), ("func", "FF"), ("mbist", "FF"))

HOLD_LOGS = (
    ("hold buffers after the tree", "cts.log", True),
    ("hold buffers on the global routes", "global_route.log", True),
    ("hold buffers at detailed placement", "detail_place.log", False),
    ("hold buffers at detailed routing", "detail_route.log", False),
    ("hold buffers at the final stage", "final.log", False),
)


class ReadError(Exception):
    pass


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{path}:{line_number}: '{text}' is not a number") from None


def read_summary(path, verdict=False):
    if not path.is_file():
        raise ReadError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or tuple(lines[0].split()) != COLUMNS:
        raise ReadError(f"{path}:1: header is not '{' '.join(COLUMNS)}'")

    figures = {}
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if verdict and fields in (["PASS"], ["FAIL"]):
            continue
        if len(fields) != len(COLUMNS):
            raise ReadError(f"{path}:{line_number}: expected {len(COLUMNS)} fields, found '{line.strip()}'")
        mode, corner = fields[0], fields[1]
        if not re.fullmatch(r"[a-z_]\w*", mode):
            raise ReadError(f"{path}:{line_number}: bad mode '{mode}'")
        if corner not in CORNERS:
            raise ReadError(f"{path}:{line_number}: unknown corner '{corner}'")
        key = (mode, CORNERS[corner])
        if key in figures:
            raise ReadError(f"{path}:{line_number}: {mode} {corner} given twice")
        figures[key] = tuple(number(field, path, line_number) for field in fields[2:])
    if not figures:
        raise ReadError(f"{path}: no figures under the header")
    return figures


def corners_of(figures):
    return {corner for _, corner in figures}


def require(figures, keys, path):
    for mode, corner in keys:
        if (mode, corner) not in figures:
            raise ReadError(f"{path}: no line for {mode} at {corner}")


def decimal(value):
    value = round(value, 1)
    if value == 0:
        value = 0.0
    return f"{value:,.1f}"


def count(value):
    return NOT_FOUND if value is None else f"{value:,}"


def percent(value):
    return NOT_FOUND if value is None else f"{value:.1f}%"


def slack(wns, tns):
    if round(tns, 1) == 0:
        return decimal(wns)
    return f"{decimal(wns)} ({decimal(tns)})"


def tns_note(rows, zero="TNS 0 throughout"):
    nonzero = {label for label, tns_values in rows if any(round(tns, 1) != 0 for tns in tns_values)}
    if not nonzero:
        return zero
    if all("before repair" in label for label in nonzero):
        return "TNS 0 after repair"
    return "TNS in brackets where not 0"


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lead = "   * -" if index == 0 else "     -"
            lines.append(f"{lead} {cell}" if cell else lead)
    return "\n".join(lines)


def stage_reports(level_dir, stages):
    for required in REQUIRED:
        if not (level_dir / required).is_file():
            raise ReadError(f"{level_dir / required}: missing")
    reports = []
    for label, report, parasitics in stages:
        path = level_dir / report
        if path.is_file():
            reports.append((label, parasitics, path, read_summary(path)))
    return reports


def setup_table(level_dir, level, name):
    cells = []
    tns_rows = []
    for label, parasitics, path, figures in stage_reports(level_dir, SETUP_STAGES[level]):
        present = corners_of(figures)
        require(figures, [key for key in SETUP_COLUMNS if key[1] == "SS"], path)
        if "FF" in present:
            require(figures, [key for key in SETUP_COLUMNS if key[1] == "FF"], path)
        row = [label, parasitics]
        tns_values = []
        for key in SETUP_COLUMNS:
            if key[1] not in present:
                row.append("")
                continue
            wns, tns = figures[key][0], figures[key][1]
            row.append(slack(wns, tns))
            tns_values.append(tns)
        cells.append(row)
        tns_rows.append((label, tns_values))

    header = ["stage", "parasitics"] + [f"``{mode}`` {corner}" for mode, corner in SETUP_COLUMNS]
    caption = f"{name} setup slack by stage, WNS in ps, {tns_note(tns_rows)}"
    return list_table(caption, header, cells)


def hold_table(level_dir, name):
    cells = []
    tns_rows = []
    for label, _, path, figures in stage_reports(level_dir, HOLD_STAGES):
        present = corners_of(figures)
        require(figures, [(mode, "SS") for mode in MODES], path)
        row = [label]
        tns_values = []
        for corner in ("SS", "FF"):
            if corner not in present:
                row.append("")
                continue
            require(figures, [(mode, corner) for mode in MODES], path)

            # worst of the modes, each of WNS and TNS on its own
            wns = min(figures[(mode, corner)][2] for mode in MODES)
            tns = min(figures[(mode, corner)][3] for mode in MODES)
            row.append(slack(wns, tns))
            tns_values.append(tns)
        cells.append(row)
        tns_rows.append((label, tns_values))

    caption = f"{name} hold slack by stage, WNS in ps, {tns_note(tns_rows)}"
    return list_table(caption, ["stage", "SS", "FF"], cells)


def flat_table(flat_dir):
    path = flat_dir / "summary.txt"
    figures = read_summary(path, verdict=True)
    require(figures, [(mode, corner) for mode in MODES for corner in ("SS", "FF")], path)

    cells = []
    tns_rows = []
    for mode in MODES:
        slow = figures[(mode, "SS")]
        fast = figures[(mode, "FF")]
        cells.append([f"``{mode}``", slack(slow[0], slow[1]), slack(slow[2], slow[3]),
                      slack(fast[0], fast[1]), slack(fast[2], fast[3])])
        tns_rows.append((mode, [slow[1], slow[3], fast[1], fast[3]]))

    caption = f"Flat timing of both levels, extracted, WNS in ps, {tns_note(tns_rows, zero='TNS 0')}"
    return list_table(caption, ["mode", "setup SS", "hold SS", "setup FF", "hold FF"], cells)


def log_matches(path, pattern):
    if not path.is_file():
        return []
    found = []
    for line_number, line in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        match = pattern.search(line)
        if match:
            found.append((line_number, match))
    return found


def integer(match, group, path, line_number):
    text = match.group(group)
    if not re.fullmatch(r"\d+", text):
        raise ReadError(f"{path}:{line_number}: '{text}' is not a count")
    return int(text)


def last_number(path, pattern, group=1):
    found = log_matches(path, pattern)
    if not found:
        return None
    line_number, match = found[-1]
    return number(match.group(group), path, line_number)


CLOCK_BUFFERS = re.compile(r"CTS-0018\]\s+Created (\S+) clock buffers")
MACRO_BUFFER = re.compile(r"^\S+: clkbuf_macro_\d+ on \S+, beside \S+$")
HOLD_BUFFERS = re.compile(r"RSZ-0032\] Inserted (\S+) hold buffers")
FIRST_OVERFLOW = re.compile(r"GRT-9038\] Overflow of the first routes: (\S+) tracks")
ITERATION_OVERFLOW = re.compile(r"GRT-9038\] Overflow: (\S+) tracks")
INCREMENTAL_OVERFLOW = re.compile(r"GRT-0752\] Incremental routing of \S+ nets left an overflow of (\S+)\.")
CONGESTION_TOTAL = re.compile(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)%\s+(\S+)\s*/\s*(\S+)\s*/\s*(\S+)\s*$")
PLACED_UTILIZATION = re.compile(r"DPL-0009\] Utilization: (\S+)%")
DESIGN_AREA = re.compile(r"^Design area (\S+) um\^2 \S+% utilization")
CORE_AREA = re.compile(r"IFP-0102\] Core area:\s+(\S+) um\^2")
MACRO_BOX = re.compile(r"MPL-0035\] Macro \S+ placed\. Bounding box \((\S+)um, (\S+)um\), \((\S+)um, (\S+)um\)")


def level_figures(level_dir):
    figures = {}

    # clock buffers
    path = level_dir / "cts.log"
    found = log_matches(path, CLOCK_BUFFERS)
    tree = integer(found[-1][1], 1, path, found[-1][0]) if found else None
    macros = len(log_matches(path, MACRO_BUFFER))
    figures["clock buffers"] = None if tree is None else tree + macros
    figures["clock buffers at the macros"] = macros or None

    # hold buffers, summed over the repairs of each stage
    total = None
    for label, log, always in HOLD_LOGS:
        path = level_dir / log
        found = log_matches(path, HOLD_BUFFERS)
        if not found and not always:
            continue
        inserted = sum(integer(match, 1, path, line_number) for line_number, match in found) if found else None
        figures[label] = inserted
        if inserted is not None:
            total = (total or 0) + inserted
    figures["hold buffers in all"] = total

    # global route
    path = level_dir / "global_route.log"
    found = log_matches(path, FIRST_OVERFLOW)
    figures["overflow of the first global routes, tracks"] = (
        integer(found[0][1], 1, path, found[0][0]) if found else None)
    found = log_matches(path, ITERATION_OVERFLOW)
    figures["overflow at the last reported iteration, tracks"] = (
        integer(found[-1][1], 1, path, found[-1][0]) if found else None)

    # the congestion report's last column is the total overflow; an
    # iteration that ends clean prints no overflow line of its own
    found = log_matches(path, CONGESTION_TOTAL)
    if found:
        line_number, match = found[0]
        figures["overflow in the final congestion report, tracks"] = integer(match, 6, path, line_number)
        figures["tracks in use, final congestion report"] = number(match.group(3), path, line_number)
    else:
        figures["overflow in the final congestion report, tracks"] = None
        figures["tracks in use, final congestion report"] = None
    found = log_matches(path, INCREMENTAL_OVERFLOW)
    figures["overflow left by the incremental route, tracks"] = (
        integer(found[-1][1], 1, path, found[-1][0]) if found else None)

    # utilization
    figures["utilization after detailed placement"] = last_number(level_dir / "detail_place.log", PLACED_UTILIZATION)
    design_area = last_number(level_dir / "final.log", DESIGN_AREA)
    floorplan = level_dir / "floorplan.log"
    core_area = last_number(floorplan, CORE_AREA)
    macro_area = 0.0
    for line_number, match in log_matches(floorplan, MACRO_BOX):
        left, bottom, right, top = (number(match.group(group), floorplan, line_number) for group in range(1, 5))
        macro_area += (right - left) * (top - bottom)
    routed = fill = None
    if design_area is not None and core_area:
        routed = 100 * design_area / core_area
        if macro_area:
            fill = 100 * (design_area - macro_area) / (core_area - macro_area)
    figures["utilization routed, design area over core"] = routed
    figures["fill outside the macros, routed"] = fill
    return figures


def figures_table(layout_dir):
    per_level = [level_figures(layout_dir / level) for level, _ in LEVELS]
    labels = []
    for figures in per_level:
        labels += [label for label in figures if label not in labels]

    cells = []
    for label in labels:
        row = [label]
        for figures in per_level:
            value = figures.get(label)
            if "utilization" in label or "fill" in label or "tracks in use" in label:
                row.append(percent(value))
            else:
                row.append(count(value))
        cells.append(row)
    header = ["figure"] + [name.lower() for _, name in LEVELS]
    return list_table("Clock and hold buffers, global routing and utilization", header, cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path, help="layout folder of a build, holding eca_slice and eca_top")
    parser.add_argument("--flat", type=Path, help="flat timing folder, holding summary.txt")
    args = parser.parse_args()

    try:
        tables = []
        for level, name in LEVELS:
            level_dir = args.layout / level
            tables.append(setup_table(level_dir, level, name))
            tables.append(hold_table(level_dir, name))
        if args.flat:
            tables.append(flat_table(args.flat))
        tables.append(figures_table(args.layout))
    except (ReadError, OSError) as error:
        sys.exit(f"stage_tables: {error}")
    print("\n\n".join(tables))


if __name__ == "__main__":
    main()
