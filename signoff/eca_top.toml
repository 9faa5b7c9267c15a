include = "signoff/eca_top.limits.toml"
design = "designs/eca_top.json"

[files]
synth = "build/synth/eca_top/synth.v"
def = "build/layout/eca_top/final.def"
gds = "build/layout/eca_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eca_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/eca_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eca_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement"

[[macro]]
name = "eca_slice"
lef = "build/layout/eca_slice/views/eca_slice.lef"
gds = "build/layout/eca_slice/final.gds"
lib = { slow = "build/layout/eca_slice/views/eca_slice_ss.lib", typical = "build/layout/eca_slice/views/eca_slice_tt.lib", fast = "build/layout/eca_slice/views/eca_slice_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the asynchronous reset, asserted and released through the two-stage synchronizer eca_reset_sync, whose flops have no clear"

# own checks, each shown failing once on the build that it judges; the
# top's run comes after both levels are built, so the checks over both
# levels are planted here
[[fault]]
name = "top_scan_shift_from_scan_en"
build = "sh tests/faults/scan_si_from_scan_en.sh eca_top"
command = "make scan-sim-top"
says = "eca_top: FAIL"
needs = ["build/layout/eca_top/final.v", "build/layout/eca_top/scan_chains.rpt", "build/layout/eca_slice/views/eca_slice.v",
         "build/layout/eca_slice/scan_chains.rpt"]
release = true

[[fault]]
name = "mbist_stuck_accumulator_data"
build = "sh tests/faults/stuck_accumulator_data.sh"
command = "make mbist-sim"
says = "MBIST FAIL"
needs = ["build/layout/eca_top/final.v", "build/layout/eca_slice/final.v"]
release = true

[[fault]]
name = "mbist_collar_never_starts"
build = "sh tests/faults/collar_never_starts_netlist.sh"
command = "make mbist-sim"
says = "MBIST FAIL"
needs = ["build/layout/eca_top/final.v", "build/layout/eca_slice/final.v"]
release = true

[[fault]]
name = "slvt_everywhere"
build = "sh tests/faults/all_slvt.sh"
command = "make slvt-share"
says = "slvt share: FAIL"
needs = ["build/layout/eca_top/final.v", "build/layout/eca_slice/final.v"]
release = true

[[fault]]
name = "north_pair_up"
build = "sh tests/faults/north_pair_up.sh"
command = "make floor-geometry"
says = "floor geometry: FAIL"
needs = ["build/layout/eca_top/final.def", "build/layout/eca_slice/views/eca_slice.lef"]
release = true

[[fault]]
name = "heavy_top_wires"
build = "sh tests/faults/heavy_top_wires.sh"
command = "make flat-timing-check"
says = "misses by"
needs = ["build/layout/eca_top/final.v", "build/layout/eca_top/final.spef", "build/layout/eca_slice/final.v",
         "build/layout/eca_slice/final.spef"]
release = true

# faults in the rejection counts, which the bench must catch
[[fault]]
name = "counts_wraps"
build = "sh tests/faults/counts.sh wraps"
fails = "bench"
release = true

[[fault]]
name = "counts_clear_wins"
build = "sh tests/faults/counts.sh clear_wins"
fails = "bench"
release = true

[[fault]]
name = "counts_no_clear"
build = "sh tests/faults/counts.sh no_clear"
fails = "bench"
release = true

[[fault]]
name = "counts_bad_register"
build = "sh tests/faults/counts.sh bad_register"
fails = "bench"
release = true

[[fault]]
name = "counts_no_reset"
build = "sh tests/faults/counts.sh no_reset"
fails = "bench"
release = true

[[fault]]
name = "counts_swapped"
build = "sh tests/faults/counts.sh swapped"
fails = "bench"
release = true

# a collar that never starts must fail the bench's MBIST run
[[fault]]
name = "collar_never_starts"
build = "sh tests/faults/collar_never_starts.sh"
fails = "bench"
release = true

# the fold pass's wait bound, cut to 2 cycles, must fail the bench
[[fault]]
name = "fold_wait_bound_2"
build = "sh tests/faults/assertions.sh wait_bound_2"
fails = "bench"
release = true

# the two rules of the counts that the ports can't show stand as assertions
[[fault]]
name = "malformed_counted"
build = "sh tests/faults/assertions.sh malformed_counted"
fails = "bench"
release = true

[[fault]]
name = "walk_counted"
build = "sh tests/faults/assertions.sh walk_counted"
fails = "bench"
release = true

# the own slot wait without D2's operation while the apply queue is empty,
# and a last fold pass that does not wait for a record that D2 owes: a fold
# passes a stale copy's record and its commit record leaves first, which the
# ordering run shows at the ports
[[fault]]
name = "own_slot_d2"
build = "sh tests/faults/own_slot_d2.sh"
fails = "bench"
release = true

# the own slot wait without D2's operation alone, with a fold lane that
# also takes A0 while a finish waits: a fold pass goes ahead of a record of
# its stripe that waits in D2, which shows at no port while the last pass
# still waits for that record, so the wrapper bench must fail on it
[[fault]]
name = "finish_ignored"
build = "sh tests/faults/finish_ignored.sh"
command = "bash scripts/run_probes.sh eca_top design_review"
says = "ahead of its stripe's operation waiting in D2"
release = true
