# the project's own checks beside sign-off, for the Makefile's include

-include tools/checks.mk

CHECK_DIR ?= build/checks
BAD_DIR = $(CHECK_DIR)/bad
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS ?= $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
CELL_LIBERTY ?= $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*)
CHECK_JOBS ?= 4

# inputs: the top's final layout once it exists, else its placement
CHECK_SLICE_NETLIST ?= $(LAYOUT_DIR)/eca_slice/final.v
CHECK_SLICE_CHAINS ?= $(LAYOUT_DIR)/eca_slice/scan_chains.rpt
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/eca_top/final.v) $(LAYOUT_DIR)/eca_top/eca_top.placed.v)
CHECK_TOP_DEF ?= $(firstword $(wildcard $(LAYOUT_DIR)/eca_top/final.def) $(LAYOUT_DIR)/eca_top/6_detail_place.def)
CHECK_TOP_CHAINS ?= $(LAYOUT_DIR)/eca_top/scan_chains.rpt
CHECK_SLICE_BLOCK_NETLIST ?= $(LAYOUT_DIR)/eca_slice/views/eca_slice.v
CHECK_SLICE_BLOCK_LEF ?= $(LAYOUT_DIR)/eca_slice/views/eca_slice.lef
IR_REPORT_eca_slice ?= build/signoff/eca_slice/report.json
IR_REPORT_eca_top ?= build/signoff/eca_top/report.json
MBIST_TOP_NETLIST ?= $(LAYOUT_DIR)/eca_top/final.v
MBIST_SLICE_NETLIST ?= $(LAYOUT_DIR)/eca_slice/final.v
MBIST_BENCH ?= rtl/eca_pkg.sv tb/eca_tb_pkg.sv tb/eca_mbist_gl_tb.sv

# limits
SLVT_MAX_PCT ?= 25
EDGE_CHANNEL_UM ?= 10
MIDDLE_CHANNEL_UM ?= 8
CHANNEL_GRID_UM ?= 0.27
SLICE_ASPECT ?= 2:3
TOP_ASPECT ?= 3:4
ASPECT_TOLERANCE_PCT ?= 3
IR_TOTAL_PCT ?= 3
MBIST_CYCLES ?= 4000

# planted faults: global macro, slice instance, macro instance, word, bit
MBIST_STUCK_ACCUMULATOR ?= 30 u_slice2 'u_accum.g_macro[5].u_rf.u_macro' 69 17
MBIST_STUCK_WINDOW ?= 11 u_slice1 u_order.u_window.u_macro 167 3
MBIST_NEVER_START ?= 24 u_slice2

.PHONY: checks checks-fail-unplanted scan-sim scan-sim-slice scan-sim-top mbist-sim slvt-share floor-geometry ir-share \
	checks-fail scan-sim-fail scan-capture-fail mbist-sim-fail sram-slack-fail slvt-share-fail \
	floor-geometry-fail ir-share-fail checks-fail-unplanted

checks: scan-sim mbist-sim sram-slack slvt-share floor-geometry ir-share

# scan shift with scan_en high and clk at 10 ns, and one capture edge with
# scan_en low between the shift in and the shift out
scan_sim = python3 scripts/scan_sim.py --cells $(or $(2),$(CELL_MODELS)) --models $(wildcard rtl/macros/*.sv) \
	--hold scan_en=1 --hold rst_n=1 --capture scan_en --liberty $(CELL_LIBERTY) --jobs $(CHECK_JOBS) $(1)

scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice:
	$(call scan_sim,--netlist $(CHECK_SLICE_NETLIST) --chains $(CHECK_SLICE_CHAINS) --out $(CHECK_DIR)/scan_sim/eca_slice)

# the slices shift as chains of their reported lengths, and their scan
# ports must reach the top's ports straight and in order
scan-sim-top:
	$(call scan_sim,--netlist $(CHECK_TOP_NETLIST) --chains $(CHECK_TOP_CHAINS) \
		--block eca_slice $(CHECK_SLICE_BLOCK_NETLIST) $(CHECK_SLICE_CHAINS) --out $(CHECK_DIR)/scan_sim/eca_top)

# MBIST over the final netlists of both levels: all 44 macros, then a stuck
# bit in one accumulator and in one window macro, each of which must show in
# its own result register and nowhere else, and a collar that never starts,
# which must read not done and count as failed
mbist_sim = python3 scripts/mbist_sim.py --top-netlist $(MBIST_TOP_NETLIST) --block-netlist $(MBIST_SLICE_NETLIST) \
	--cells $(CELL_MODELS) --models $(wildcard rtl/macros/*.sv) \
	--bench $(MBIST_BENCH) \
	--simulator "$(GATE_SIM)" --limit $(MBIST_CYCLES) $(1)

mbist-sim:
	$(call mbist_sim,--out $(CHECK_DIR)/mbist/all)
	$(call mbist_sim,--stuck $(MBIST_STUCK_ACCUMULATOR) --out $(CHECK_DIR)/mbist/accumulator)
	$(call mbist_sim,--stuck $(MBIST_STUCK_WINDOW) --out $(CHECK_DIR)/mbist/window)
	$(call mbist_sim,--never-start $(MBIST_NEVER_START) --out $(CHECK_DIR)/mbist/never_start)

slvt_share = python3 scripts/slvt_share.py --max-pct $(SLVT_MAX_PCT) eca_slice=$(1) eca_top=$(2)

slvt-share:
	$(call slvt_share,$(CHECK_SLICE_NETLIST),$(CHECK_TOP_NETLIST))

floor_geometry = python3 scripts/check_geometry.py --def $(1) --block eca_slice --block-lef $(CHECK_SLICE_BLOCK_LEF) \
	--edge-channel $(EDGE_CHANNEL_UM) --middle-channel $(MIDDLE_CHANNEL_UM) --grid $(CHANNEL_GRID_UM) \
	--block-aspect $(SLICE_ASPECT) --top-aspect $(TOP_ASPECT) --aspect-tolerance $(ASPECT_TOLERANCE_PCT)

floor-geometry:
	$(call floor_geometry,$(CHECK_TOP_DEF))

ir_share = python3 scripts/ir_share.py --total-pct $(IR_TOTAL_PCT) \
	$(1)=signoff/eca_slice.limits.toml $(2)=signoff/eca_top.limits.toml

ir-share:
	$(call ir_share,$(IR_REPORT_eca_slice),$(IR_REPORT_eca_top))

# each check must fail on a broken copy of its input. The sign-off
# configurations plant most of these as faults; capture damages the kit's
# cell models and ir-share reads the sign-off reports of the run itself, so
# neither can be planted there
checks-fail: scan-sim-fail scan-capture-fail mbist-sim-fail sram-slack-fail slvt-share-fail floor-geometry-fail \
	ir-share-fail
checks-fail-unplanted: scan-capture-fail ir-share-fail

# the first scan flop of the netlist shifts in scan_en, so its chain
# shifts ones from there on
scan-sim-fail:
	@mkdir -p $(BAD_DIR)
	sed '0,/\.SI([^)]*)/s//.SI(scan_en)/' $(CHECK_SLICE_NETLIST) > $(BAD_DIR)/eca_slice.v
	! $(call scan_sim,--netlist $(BAD_DIR)/eca_slice.v --chains $(CHECK_SLICE_CHAINS) --out $(BAD_DIR)/scan_sim)

# the AND2x2 model turned into an OR: shift passes no such gate, so only the
# captured values go wrong
scan-capture-fail:
	@mkdir -p $(BAD_DIR)/cells
	sed '/^module AND2x2_ASAP7_75t_R /,/^endmodule/s/and (Y, A, B);/or (Y, A, B);/' \
		$(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v > $(BAD_DIR)/cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
	! cmp -s $(CELL_MODEL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(BAD_DIR)/cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
	! $(call scan_sim,--netlist $(CHECK_SLICE_NETLIST) --chains $(CHECK_SLICE_CHAINS) --out $(BAD_DIR)/scan_capture,\
		$(filter-out %/asap7sc7p5t_SIMPLE_RVT_TT_201020.v,$(CELL_MODELS)) \
		$(BAD_DIR)/cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v)

# the accumulator's stuck bit with no failure expected
mbist-sim-fail:
	! $(call mbist_sim,--stuck $(MBIST_STUCK_ACCUMULATOR) --expect-clean --out $(BAD_DIR)/mbist)

# a setup uncertainty of a whole period leaves every path negative
sram-slack-fail:
	@mkdir -p $(BAD_DIR)
	sed 's/set_clock_uncertainty -setup 30 /set_clock_uncertainty -setup 1000 /' $(SRAM_SDC) > $(BAD_DIR)/eca_slice.sdc
	! ( $(call sram_slack,$(BAD_DIR)/eca_slice.sdc,$(BAD_DIR)/sram_slack) )

# every cell of the slice turned to SLVT
slvt-share-fail:
	@mkdir -p $(BAD_DIR)
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(CHECK_SLICE_NETLIST) > $(BAD_DIR)/eca_slice_slvt.v
	! $(call slvt_share,$(BAD_DIR)/eca_slice_slvt.v,$(CHECK_TOP_NETLIST))

# the north pair moved up by 2 um widens the middle channel to 10 um
floor-geometry-fail:
	@mkdir -p $(BAD_DIR)
	awk '$$2 ~ /^u_slice[01]$$/ && $$3 == "eca_slice" && $$5 == "FIXED" { $$8 += 2000 } 1' $(CHECK_TOP_DEF) \
		> $(BAD_DIR)/eca_top.def
	! $(call floor_geometry,$(BAD_DIR)/eca_top.def)

# a slice drop of 1.4% and a top drop of 1.7%: one level over its share,
# and 3.1% together; then a top whose levels check failed and whose power
# check did not count the slices
ir-share-fail:
	@mkdir -p $(BAD_DIR)
	for level in eca_slice:1.4 eca_top:1.7; do \
		printf '{"verdict": "PASS", "checks": {"ir": {"status": "pass", "figures": {"ir_drop_pct": {"value": %s}}}}}\n' \
			$${level#*:} > $(BAD_DIR)/$${level%:*}.report.json; \
	done
	! $(call ir_share,$(BAD_DIR)/eca_slice.report.json,$(BAD_DIR)/eca_top.report.json)
	printf '{"checks": {"ir": {"status": "pass", "figures": {"ir_drop_pct": {"value": 0.5}}}}}\n' \
		> $(BAD_DIR)/eca_slice_low.report.json
	printf '{"checks": {"levels": {"status": "fail", "items": [{"name": "eca_slice"}]}, "power": {"notes": []}, %s}}\n' \
		'"ir": {"status": "pass", "figures": {"ir_drop_pct": {"value": 0.5}}}' > $(BAD_DIR)/eca_top_unpowered.report.json
	! $(call ir_share,$(BAD_DIR)/eca_slice_low.report.json,$(BAD_DIR)/eca_top_unpowered.report.json)
