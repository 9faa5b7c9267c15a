include = "signoff/eca_slice.limits.toml"
design = "designs/eca_slice.json"

[files]
synth = "build/synth/eca_slice/synth.v"
def = "build/layout/eca_slice/final.def"
gds = "build/layout/eca_slice/final.gds"

# slice budgets: the top has 0.45 ns ahead of every input and behind every
# output, and delivers no input earlier than 20 ps after the mean clock
# arrival (flat timing of the routed top at FF)
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.02, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/eca_slice.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/eca_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eca_slice.sdc"]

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

# own checks, each shown failing once on the build that it judges
[[fault]]
name = "scan_shift_from_scan_en"
build = "sh tests/faults/scan_si_from_scan_en.sh eca_slice"
command = "make scan-sim-slice"
says = "eca_slice: FAIL"
needs = ["build/layout/eca_slice/final.v", "build/layout/eca_slice/scan_chains.rpt"]
release = true

[[fault]]
name = "sram_uncertainty"
build = "sh tests/faults/sram_uncertainty.sh"
command = "make sram-slack"
says = "paths below 30.0 ps: FAIL"
needs = ["build/layout/eca_slice/10_final.odb", "build/layout/eca_slice/final.spef", "build/layout/eca_slice/final.v"]
release = true

# the fold pass's wait bound, cut to 2 cycles, must fail the bench
[[fault]]
name = "fold_wait_bound_2"
build = "sh tests/faults/assertions.sh wait_bound_2"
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
# still waits for that record, so the slice's wrapper
# bench must fail on it
[[fault]]
name = "finish_ignored"
build = "sh tests/faults/finish_ignored.sh"
command = "bash scripts/run_probes.sh eca_slice design_review"
says = "ahead of its stripe's operation waiting in D2"
release = true
