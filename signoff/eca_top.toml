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
reason = "the asynchronous reset, released by the two-stage synchronizer eca_reset_sync"
