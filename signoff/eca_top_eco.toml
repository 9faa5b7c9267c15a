include = "signoff/eca_top.limits.toml"
name = "eca_top-eco"
design = "designs/eca_top_eco.json"

[files]
synth = "build/eco/netlist/synth.v"
def = "build/eco/layout/eco.def"
gds = "build/eco/layout/eco.gds"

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
model = ["build/eco/src/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched after global placement; the ECO's new flops join the chains beside their nearest scan flop"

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

# own checks on the top with the ECO, each shown failing once on the
# ECO's files; the slice's inputs are release 1.1's
[[fault]]
name = "eco_scan_shift_from_scan_en"
build = "sh tests/faults/scan_si_from_scan_en.sh build/eco/layout/eco.v"
command = "make eco-scan-sim"
says = "eca_top: FAIL"
needs = ["build/eco/layout/eco.v", "build/eco/layout/scan_chains.rpt", "build/layout/eca_slice/views/eca_slice.v",
         "build/layout/eca_slice/scan_chains.rpt"]
release = true

[[fault]]
name = "eco_mbist_stuck_accumulator_data"
build = "sh tests/faults/stuck_accumulator_data.sh"
command = "make eco-mbist-sim"
says = "MBIST FAIL"
needs = ["build/eco/layout/eco.v", "build/layout/eca_slice/final.v"]
release = true

[[fault]]
name = "eco_slvt_everywhere"
build = "sh tests/faults/all_slvt.sh build/eco/layout/eco.v"
command = "make eco-slvt-share"
says = "slvt share: FAIL"
needs = ["build/eco/layout/eco.v", "build/layout/eca_slice/final.v"]
release = true

[[fault]]
name = "eco_north_pair_up"
build = "sh tests/faults/north_pair_up.sh build/eco/layout/eco.def"
command = "make eco-floor-geometry"
says = "floor geometry: FAIL"
needs = ["build/eco/layout/eco.def", "build/layout/eca_slice/views/eca_slice.lef"]
release = true

[[fault]]
name = "eco_heavy_top_wires"
build = "sh tests/faults/heavy_top_wires.sh build/eco/layout/eco.spef"
command = "make eco-flat-timing-check"
says = "misses by"
needs = ["build/eco/layout/eco.v", "build/eco/layout/eco.spef", "build/layout/eca_slice/final.v",
         "build/layout/eca_slice/final.spef"]
release = true

[frozen]
start = "build/layout/eca_top/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "u_completion.reject_*",
  "hold16876",
  "hold17204",
  "hold17205",
  "load_slew11237",
  "load_slew11238",
  "load_slew11239",
  "load_slew15248",
  "load_slew15249",
  "load_slew15250",
  "load_slew15251",
  "load_slew15252",
  "load_slew15290",
  "load_slew15291",
  "load_slew15292",
  "load_slew15293",
  "load_slew15294",
  "load_slew15295",
  "load_slew15296",
  "load_slew15297",
  "load_slew15309",
  "load_slew15310",
  "rebuffer3554",
  "rebuffer3555",
  "rebuffer3556",
  "rebuffer3557",
  "rebuffer3558",
  "rebuffer3559",
  "rebuffer3560",
  "rebuffer3561",
  "rebuffer5086",
  "rebuffer5087",
  "rebuffer5088",
  "u_completion._3925_",
  "u_completion._3926_",
  "u_completion._3934_",
  "u_completion._3935_",
  "u_completion._3936_",
  "u_completion._3937_",
  "u_completion._3938_",
  "u_completion._3939_",
  "u_completion._3940_",
  "u_completion._3941_",
  "u_completion._3942_",
  "u_completion._3943_",
  "u_completion._3944_",
  "u_completion._3945_",
  "u_completion._3946_",
  "u_completion._3947_",
  "u_completion._3948_",
  "u_completion._3949_",
  "u_completion._3950_",
  "u_completion._3952_",
  "u_completion._3953_",
  "u_completion._3955_",
  "u_completion._3956_",
  "u_completion._3958_",
  "u_completion._3959_",
  "u_completion._3961_",
  "u_completion._3962_",
  "u_completion._3964_",
  "u_completion._3965_",
  "u_completion._3967_",
  "u_completion._3968_",
  "u_completion._3970_",
  "u_completion._3971_",
  "u_completion._3973_",
  "u_completion._3974_",
  "u_completion._3976_",
  "u_completion._3977_",
  "u_completion._3979_",
  "u_completion._4123_",
  "u_completion._4641_",
  "u_completion._4642_",
  "u_completion._4643_",
  "u_completion._4644_",
  "u_completion._4645_",
  "u_completion._4646_",
  "u_completion._4648_",
  "u_completion._4650_",
  "u_completion._4652_",
  "u_completion._4654_",
  "u_completion._4656_",
  "u_completion._4658_",
  "u_completion._4660_",
  "u_completion._4662_",
  "u_completion._4664_",
  "u_completion._4666_",
  "u_completion._4762_",
  "u_completion._4767_",
  "u_completion._4768_",
  "u_completion._4769_",
  "u_completion._4770_",
  "u_completion._4771_",
  "u_completion._4772_",
  "u_completion._4774_",
  "u_completion._4776_",
  "u_completion._4778_",
  "u_completion._4780_",
  "u_completion._4782_",
  "u_completion._4784_",
  "u_completion._4786_",
  "u_completion._4788_",
  "u_completion._4790_",
  "u_completion._4792_",
  "u_completion._4888_",
  "u_completion._4892_",
  "u_completion._4893_",
  "u_completion._4894_",
  "u_completion._4895_",
  "u_completion._4896_",
  "u_completion._4897_",
  "u_completion._4899_",
  "u_completion._4901_",
  "u_completion._4903_",
  "u_completion._4905_",
  "u_completion._4907_",
  "u_completion._4909_",
  "u_completion._4911_",
  "u_completion._4913_",
  "u_completion._4915_",
  "u_completion._4917_",
  "u_completion._5012_",
  "u_completion._5016_",
  "u_completion._5017_",
  "u_completion._5018_",
  "u_completion._5019_",
  "u_completion._5020_",
  "u_completion._5021_",
  "u_completion._5023_",
  "u_completion._5025_",
  "u_completion._5027_",
  "u_completion._5029_",
  "u_completion._5031_",
  "u_completion._5033_",
  "u_completion._5035_",
  "u_completion._5037_",
  "u_completion._5039_",
  "u_completion._5041_",
  "u_completion._5137_",
  "u_completion._5141_",
  "u_completion._5142_",
  "u_completion._5143_",
  "u_completion._5144_",
  "u_completion._5145_",
  "u_completion._5146_",
  "u_completion._5148_",
  "u_completion._5150_",
  "u_completion._5152_",
  "u_completion._5154_",
  "u_completion._5156_",
  "u_completion._5158_",
  "u_completion._5160_",
  "u_completion._5162_",
  "u_completion._5164_",
  "u_completion._5166_",
  "u_completion._5262_",
  "u_completion._5266_",
  "u_completion._5267_",
  "u_completion._5268_",
  "u_completion._5269_",
  "u_completion._5270_",
  "u_completion._5271_",
  "u_completion._5273_",
  "u_completion._5275_",
  "u_completion._5277_",
  "u_completion._5279_",
  "u_completion._5281_",
  "u_completion._5283_",
  "u_completion._5285_",
  "u_completion._5287_",
  "u_completion._5289_",
  "u_completion._5291_",
  "u_completion._5387_",
  "u_completion._5391_",
  "u_completion._5392_",
  "u_completion._5393_",
  "u_completion._5394_",
  "u_completion._5395_",
  "u_completion._5396_",
  "u_completion._5398_",
  "u_completion._5400_",
  "u_completion._5402_",
  "u_completion._5404_",
  "u_completion._5406_",
  "u_completion._5408_",
  "u_completion._5410_",
  "u_completion._5412_",
  "u_completion._5414_",
  "u_completion._5416_",
  "u_completion._5512_",
  "u_completion._5518_",
  "u_completion._5524_",
  "u_completion._5525_",
  "u_completion._5526_",
  "u_completion._5531_",
  "u_completion._5535_",
  "u_completion._5536_",
  "u_completion._5537_",
  "u_completion._5538_",
  "u_completion._5539_",
  "u_completion._5540_",
  "u_completion._5541_",
  "u_completion._5542_",
  "u_completion._5543_",
  "u_completion._5544_",
  "u_completion._5545_",
  "u_completion._5546_",
  "u_completion._5547_",
  "u_completion._5548_",
  "u_completion._5549_",
  "u_completion._5550_",
  "u_completion._5551_",
  "u_completion._5552_",
  "u_completion._5553_",
  "u_completion._5554_",
  "u_completion._5555_",
  "u_completion._5556_",
  "u_completion._5557_",
  "u_completion._5558_",
  "u_completion._5559_",
  "u_completion._5560_",
  "u_completion._5561_",
  "u_completion._5562_",
  "u_completion._5563_",
  "u_completion._5564_",
  "u_completion._5565_",
  "u_completion._5566_",
  "u_completion._5567_",
  "u_completion._5568_",
  "u_completion._5569_",
  "u_completion._5570_",
  "u_completion._5571_",
  "u_completion._5572_",
  "u_completion._5573_",
  "u_completion._5574_",
  "u_completion._5575_",
  "u_completion._5580_",
  "u_completion._5584_",
  "u_completion._5588_",
  "u_completion._5589_",
  "u_completion._5590_",
  "u_completion._5591_",
  "u_completion._5592_",
  "u_completion._5593_",
  "u_completion._5594_",
  "u_completion._5595_",
  "u_completion._5596_",
  "u_completion._5597_",
  "u_completion._5598_",
  "u_completion._5599_",
  "u_completion._5600_",
  "u_completion._5601_",
  "u_completion._5602_",
  "u_completion._5603_",
  "u_completion._5604_",
  "u_completion._5605_",
  "u_completion._5606_",
  "u_completion._5607_",
  "u_completion._5608_",
  "u_completion._5609_",
  "u_completion._5610_",
  "u_completion._5611_",
  "u_completion._5612_",
  "u_completion._5613_",
  "u_completion._5614_",
  "u_completion._5615_",
  "u_completion._5616_",
  "u_completion._5617_",
  "u_completion._5618_",
  "u_completion._5619_",
  "u_completion._5620_",
  "u_completion._5621_",
  "u_completion._5622_",
  "u_completion._5623_",
  "u_completion._5624_",
  "u_completion._5625_",
  "u_completion._5626_",
  "u_completion._5627_",
  "u_completion._5628_",
  "u_completion._5629_",
  "u_completion._5630_",
  "u_completion._5631_",
  "u_completion._5632_",
  "u_completion._5633_",
  "u_completion._5634_",
  "u_completion._5635_",
  "u_completion._5636_",
  "u_completion._5637_",
  "u_completion._5638_",
  "u_completion._5639_",
  "u_completion._5640_",
  "u_completion._5641_",
  "u_completion._5642_",
  "u_completion._5643_",
  "u_completion._5644_",
  "u_completion._5645_",
  "u_completion._5962_",
  "u_completion._5963_",
  "u_completion._5964_",
  "u_completion._5965_",
  "u_completion._5966_",
]
reason = "release 1.2 is an ECO on the routed top of release 1.1: only the cells of the rejection counts' cones and the logic that they left dead may change"

[[goal]]
figure = "die_area_um2"                       # the die of release 1.1, 309.42 x 421.47 um
min = 130411
max = 130412

[[goal]]
figure = "cells_moved"                        # no cell of release 1.1 moves, the slices included
max = 0

[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized"

[[goal]]
figure = "eco_setup_func_SS_change_ns"   # release 1.1: 0.0513 ns
value = "setup_slack_func_SS_ns - 0.051321"

[[goal]]
figure = "eco_hold_func_SS_change_ns"   # release 1.1: 0.0300 ns
value = "hold_slack_func_SS_ns - 0.030025"

[[goal]]
figure = "eco_setup_func_FF_change_ns"   # release 1.1: 0.2158 ns
value = "setup_slack_func_FF_ns - 0.215822"

[[goal]]
figure = "eco_hold_func_FF_change_ns"   # release 1.1: 0.0137 ns
value = "hold_slack_func_FF_ns - 0.013664"

[[goal]]
figure = "eco_setup_mbist_SS_change_ns"   # release 1.1: 0.0513 ns
value = "setup_slack_mbist_SS_ns - 0.051321"

[[goal]]
figure = "eco_hold_mbist_SS_change_ns"   # release 1.1: 0.0300 ns
value = "hold_slack_mbist_SS_ns - 0.030025"

[[goal]]
figure = "eco_setup_mbist_FF_change_ns"   # release 1.1: 0.2158 ns
value = "setup_slack_mbist_FF_ns - 0.215822"

[[goal]]
figure = "eco_hold_mbist_FF_change_ns"   # release 1.1: 0.0137 ns
value = "hold_slack_mbist_FF_ns - 0.013664"

[[goal]]
figure = "eco_setup_shift_SS_change_ns"   # release 1.1: 5.4513 ns
value = "setup_slack_shift_SS_ns - 5.451321"

[[goal]]
figure = "eco_hold_shift_SS_change_ns"   # release 1.1: 0.0300 ns
value = "hold_slack_shift_SS_ns - 0.030025"

[[goal]]
figure = "eco_setup_shift_FF_change_ns"   # release 1.1: 5.6851 ns
value = "setup_slack_shift_FF_ns - 5.685080"

[[goal]]
figure = "eco_hold_shift_FF_change_ns"   # release 1.1: 0.0137 ns
value = "hold_slack_shift_FF_ns - 0.013664"

# faults in the rejection counts, caught by the patched bench: the mutant
# draw over all modules holds none of the new logic
[[fault]]
name = "counts_wraps"
build = "sh tests/faults/eco_counts.sh wraps"
fails = "bench"
release = true

[[fault]]
name = "counts_clear_wins"
build = "sh tests/faults/eco_counts.sh clear_wins"
fails = "bench"
release = true

[[fault]]
name = "counts_no_clear"
build = "sh tests/faults/eco_counts.sh no_clear"
fails = "bench"
release = true

[[fault]]
name = "counts_bad_register"
build = "sh tests/faults/eco_counts.sh bad_register"
fails = "bench"
release = true

[[fault]]
name = "counts_no_reset"
build = "sh tests/faults/eco_counts.sh no_reset"
fails = "bench"
release = true

[[fault]]
name = "counts_swapped"
build = "sh tests/faults/eco_counts.sh swapped"
fails = "bench"
release = true
