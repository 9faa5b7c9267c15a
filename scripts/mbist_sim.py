#!/usr/bin/env python3
"""Run MBIST over the final netlists of both levels in gate-level simulation; exit 1 unless the bench passes."""
import argparse
import csv
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

THRESHOLDS = ("R", "L", "SL")
MACRO_LINE = re.compile(r"^MBIST macro (\d+) slice (\d+) local (\d+): done ([01xz]) fail ([01xz]) address (\d+)")
RUN_LINE = re.compile(r"^MBIST run mask (\w+): (\d+) cycles from start to record, (\d+) macros failed")
READ = re.compile(r"^(\s*)(\w+) <= mem\[(\w+)\];", re.M)
MACROS_PER_SLICE = 11


def cell_models(files, folder):
    """The kit's models, one copy for each threshold voltage."""
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in files:
        text = Path(source).read_text()
        for threshold in THRESHOLDS:
            copy = folder / f"{Path(source).stem}_{threshold}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            copies.append(copy)
    return copies


def instance_master(netlist, name):
    """Master of a named instance in a flat netlist."""
    pattern = re.compile(r"^\s*(\S+)\s+\\?%s\s*\(" % re.escape(name), re.M)
    match = pattern.search(Path(netlist).read_text())
    if not match:
        raise ValueError(f"{netlist}: no instance {name}")
    return match.group(1)


def stuck_model(source, folder):
    """Copy of a macro model in which one bit of one word of one instance reads as 1.

    The instance is the one whose hierarchical name ends in +stuck_path, so
    every instance of the master can share the one model."""
    text = Path(source).read_text()
    reads = READ.findall(text)
    if len(reads) != 1:
        raise ValueError(f"{source}: {len(reads)} reads of mem, one expected")
    plant = """
  logic stuck = 1'b0;
  int stuck_address;
  int stuck_bit;
  initial begin
    string path;
    string here;
    string name;
    if ($value$plusargs("stuck_path=%s", path) && $value$plusargs("stuck_address=%d", stuck_address)
        && $value$plusargs("stuck_bit=%d", stuck_bit)) begin
      here = $sformatf("%m");
      name = "";
      for (int i = 0; i < here.len(); i++)
        if (here[i] != "\\\\" && here[i] != " ")
          name = {name, here.substr(i, i)};
      stuck = name.len() >= path.len() && name.substr(name.len() - path.len(), name.len() - 1) == path;
      if (stuck)
        $display("MBIST planted: %s bit %0d of word %0d reads 1", name, stuck_bit, stuck_address);
    end
  end
"""
    text = re.sub(r"(\n\s*always_ff)", plant.replace("\\", "\\\\") + r"\1", text, count=1)
    text = READ.sub(lambda m: f"{m.group(0)}\n{m.group(1)}if (stuck && {m.group(3)} == stuck_address) "
                              f"{m.group(2)}[stuck_bit] <= 1'b1;", text)
    copy = folder / Path(source).name
    copy.write_text(text)
    return copy


def select_tied_low(netlist, instance, local, folder):
    """Copy of the top's netlist in which one bit of a slice's bist_select is tied low.

    The collar of that local macro then never sees a run start."""
    text = Path(netlist).read_text()
    head = re.search(r"^\s*eca_slice\s+\\?%s\s*\(" % re.escape(instance), text, re.M)
    if not head:
        raise ValueError(f"{netlist}: no slice instance {instance}")
    end = text.index(");", head.end())
    pin = re.compile(r"\.bist_select\s*\(\s*\{([^}]*)\}\s*\)").search(text, head.end(), end)
    if not pin:
        raise ValueError(f"{netlist}: {instance} has no bit-wise bist_select connection")
    nets = [net.strip() for net in pin.group(1).split(",")]
    if len(nets) != MACROS_PER_SLICE:
        raise ValueError(f"{netlist}: {instance}.bist_select has {len(nets)} bits")
    nets[MACROS_PER_SLICE - 1 - local] = "1'b0"
    copy = folder / Path(netlist).name
    folder.mkdir(parents=True, exist_ok=True)
    copy.write_text(text[:pin.start(1)] + ", ".join(nets) + text[pin.end(1):])
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True, help="final netlist of the slice")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models, R threshold")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--bench", nargs="+", required=True, help="packages, then the bench")
    parser.add_argument("--bench-top", default="eca_mbist_gl_tb")
    parser.add_argument("--simulator", required=True, help="command line of the simulator, before its files")
    parser.add_argument("--mask", default="fffffffffff")
    parser.add_argument("--macros", type=int, default=44)
    parser.add_argument("--limit", type=int, default=4000)
    parser.add_argument("--stuck", nargs=5, metavar=("MACRO", "INSTANCE", "INNER", "ADDRESS", "BIT"),
                        help="global macro number, block instance, macro instance inside it, word, bit")
    parser.add_argument("--never-start", nargs=2, metavar=("MACRO", "INSTANCE"),
                        help="global macro number and its block instance, whose collar's select is tied low")
    parser.add_argument("--expect-clean", action="store_true",
                        help="expect no failing macro even with a planted fault")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.top_netlist, args.block_netlist] + args.cells + args.models + args.bench:
        if not Path(path).is_file():
            print(f"FAIL missing input {path}")
            return 1
    if not shlex.split(args.simulator):
        print("FAIL no simulator given")
        return 1

    # files: cells, macros (one of them with the planted bit), netlists, bench
    models = [Path(model).resolve() for model in args.models]
    plusargs = [f"+mask={args.mask}", f"+limit={args.limit}"]
    planted = None
    if args.stuck:
        macro, block_instance, inner, address, bit = args.stuck
        master = instance_master(args.block_netlist, inner)
        source = next((model for model in models if model.stem == master), None)
        if source is None:
            print(f"FAIL no model of {master} among {' '.join(args.models)}")
            return 1
        (out / "models").mkdir(exist_ok=True)
        models[models.index(source)] = stuck_model(source, out / "models")
        path = f"dut.{block_instance}.{inner}"
        plusargs += [f"+stuck_path={path}", f"+stuck_address={address}", f"+stuck_bit={bit}"]
        planted = path
        if not args.expect_clean:
            plusargs += [f"+expect_fail={1 << int(macro):x}", f"+expect_address={address}"]
    top_netlist = Path(args.top_netlist).resolve()
    if args.never_start:
        macro, block_instance = args.never_start
        try:
            top_netlist = select_tied_low(top_netlist, block_instance, int(macro) % MACROS_PER_SLICE,
                                          out / "netlists")
        except ValueError as error:
            print(f"FAIL {error}")
            return 1
        print(f"MBIST planted: {block_instance} bist_select bit {int(macro) % MACROS_PER_SLICE} tied low "
              f"(macro {macro})")
        if not args.expect_clean:
            plusargs += [f"+expect_idle={1 << int(macro):x}"]
    files = cell_models(args.cells, out / "cells") + models
    files += [Path(args.block_netlist).resolve(), top_netlist] + [Path(path).resolve() for path in args.bench]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files))

    # run
    command = shlex.split(args.simulator) + ["-f", str(out / "files.f"), "--top", args.bench_top] + plusargs
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    start = time.time()
    with open(out / "sim.log", "w") as log:
        ran = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out)
    seconds = time.time() - start
    text = (out / "sim.log").read_text()

    # results by macro
    lines = text.splitlines()
    run = next((RUN_LINE.match(line) for line in lines if RUN_LINE.match(line)), None)
    macros = [MACRO_LINE.match(line).groups() for line in lines if MACRO_LINE.match(line)]
    with open(out / "results.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["macro", "slice", "local", "done", "fail", "address", "cycles"])
        for fields in macros:
            writer.writerow(list(fields) + [run.group(2) if run else ""])
    for line in lines:
        if line.startswith(("MBIST ERROR", "MBIST planted")):
            print(line)
    failing = [fields for fields in macros if fields[4] == "1"]
    for fields in failing:
        print(f"macro {fields[0]} (slice {fields[1]}, local {fields[2]}): fail, first failing word {fields[5]}")
    selected = int(args.mask, 16)
    for fields in macros:
        if selected >> int(fields[0]) & 1 and fields[3] != "1":
            print(f"macro {fields[0]} (slice {fields[1]}, local {fields[2]}): not done")
    matched = sum(line.startswith("MBIST planted") for line in lines)
    if planted and matched != 1:
        print(f"FAIL {matched} instances matched {planted}, one expected")
        return 1
    verdicts = {line.strip() for line in lines} & {"MBIST PASS", "MBIST FAIL"}
    passed = ran.returncode == 0 and verdicts == {"MBIST PASS"}
    if not run or len(macros) != args.macros:
        print(f"FAIL simulation exit {ran.returncode}, {len(macros)} macro results read, see {out / 'sim.log'}")
        return 1
    print(f"MBIST mask {run.group(1)}: {run.group(2)} cycles from start to record (limit {args.limit}), "
          f"{run.group(3)} failing, {len(macros)} results read, {seconds:.0f} s")
    print(f"MBIST {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
