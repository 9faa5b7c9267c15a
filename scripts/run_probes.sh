#!/bin/bash
# Checks on signals inside the design, which the port-level benches leave out: the fold pass
# wait in every slice, its own stripe wait behind a waiting finish, and the rejection counts
# after a malformed record and in the walk. Each wrapper holds a bench and its probes, and runs
# every run of that bench's design, or of the level and test given.
set -euo pipefail
cd "$(dirname "$0")/.."

levels=${1:-eca_top eca_slice}
only=${2:-}

out=build/bench/probes
mkdir -p "$out"
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

status=0
for pair in eca_top:eca_tb_probes eca_slice:eca_slice_tb_probes; do
    design=${pair%%:*}
    wrapper=${pair##*:}
    case " $levels " in *" $design "*) ;; *) continue ;; esac
    {
        echo "-v $cell_models"
        ls rtl/macros/*.sv
        python3 scripts/design_files.py "$design" files
        python3 scripts/design_files.py "$design" bench
        echo tb/eca_probes.sv
        if [ "$design" = eca_top ]; then echo tb/eca_tb_probes.sv; else echo tb/eca_slice_tb_probes.sv; fi
    } > "$out/$wrapper.f"
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Itb \
            --top-module "$wrapper" -Mdir "$out/$wrapper" -f "$out/$wrapper.f" > "$out/$wrapper.build.log" 2>&1; then
        echo "$wrapper: build failed"
        grep '%Error' "$out/$wrapper.build.log" | head -4 || true
        status=1
        continue
    fi
    mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(r.replace(" ", ",") for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "designs/$design.json")
    for run in "${runs[@]}"; do
        if [ -n "$only" ] && [[ "$run" != "+test=$only,"* ]]; then
            continue
        fi
        log="$out/$wrapper.$(echo "$run" | tr -d '+').log"
        # shellcheck disable=SC2046
        "$out/$wrapper/V$wrapper" $(echo "$run" | tr ',' ' ') +period_ns=1 > "$log" 2>&1 || true
        if grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
            verdict=PASS
        else
            verdict=FAIL
            status=1
        fi
        if grep -q '^BENCH ERROR' "$log"; then
            echo "$wrapper $run: $verdict $(grep '^BENCH ERROR' "$log" | head -1)"
        else
            echo "$wrapper $run: $verdict $(grep -E '^FIGURE (fold_pass_wait_max|own_stripe_wait_max)' "$log" | tr '\n' ' ')"
        fi
    done
done
exit $status
