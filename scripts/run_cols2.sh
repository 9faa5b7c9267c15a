#!/bin/bash
# Trial build of eca_top with NUM_COLUMNS = 2 (design review DR7): the ordering, workload,
# design review and cut-behind-commit runs. A plain update at more fragments than columns takes A0 twice and misses the
# latency limit, so the workload's rates are only reported, but its write-back is held to one write
# per cycle at every fragment count, and the design review run keeps its record order checks.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench/cols2
mkdir -p "$out"
# the column count is a package constant, so the trial builds a copy of
# the package with two columns
sed 's/localparam int NUM_COLUMNS = 4;/localparam int NUM_COLUMNS = 2;/' rtl/eca_pkg.sv > "$out/eca_pkg.sv"
grep -q 'NUM_COLUMNS = 2;' "$out/eca_pkg.sv"
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

{
    echo "-v $cell_models"
    ls rtl/macros/*.sv
    python3 scripts/design_files.py eca_top files | sed "s|^rtl/eca_pkg.sv$|$out/eca_pkg.sv|"
    python3 scripts/design_files.py eca_top bench
} > "$out/files.f"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Itb \
    --top-module eca_tb -Mdir "$out/obj" -f "$out/files.f" > "$out/build.log" 2>&1

status=0
for run in "+test=ordering +seed=1" "+test=ordering +seed=2" "+test=workload +seed=1" "+test=design_review +seed=1" "+test=cut_behind_commit +seed=1"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    # shellcheck disable=SC2086
    "$out/obj/Veca_tb" $run +period_ns=1 > "$out/$name.log" 2>&1 || true
    last=$(grep -v '^- ' "$out/$name.log" | tail -1)
    echo "$name: $last"
    grep -E '^FIGURE|^BENCH ERROR|^design review|^commit order, .*: [0-9]+ gaps' "$out/$name.log" || true
    if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$out/$name.log"; then
        status=1
    fi
done
exit $status
