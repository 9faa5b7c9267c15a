# the own checks on the top with the ECO; the slice's inputs stay release 1.1's

ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_FLAT_DIR := $(ECO_DIR)/flat
ECO_IR_REPORT ?= build/signoff/eca_top-eco/report.json

# the release's targets, pointed at the ECO's files and its patched bench
ECO_CHECK_SETTINGS = CHECK_DIR=$(ECO_CHECK_DIR) \
	CHECK_TOP_NETLIST=$(ECO_LAYOUT)/eco.v CHECK_TOP_DEF=$(ECO_LAYOUT)/eco.def \
	CHECK_TOP_CHAINS=$(ECO_LAYOUT)/scan_chains.rpt MBIST_TOP_NETLIST=$(ECO_LAYOUT)/eco.v \
	MBIST_BENCH="$(addprefix $(ECO_SRC)/,rtl/eca_pkg.sv tb/eca_tb_pkg.sv tb/eca_mbist_gl_tb.sv)" \
	IR_REPORT_eca_top=$(ECO_IR_REPORT) \
	FLAT_DIR=$(ECO_FLAT_DIR) FLAT_TOP_NETLIST=$(ECO_LAYOUT)/eco.v FLAT_TOP_SPEF=$(ECO_LAYOUT)/eco.spef
eco_check = $(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $(1)

.PHONY: eco-checks eco-scan-sim eco-mbist-sim eco-slvt-share eco-floor-geometry eco-flat-timing \
	eco-flat-timing-check eco-ir-share

eco-checks: eco-scan-sim eco-mbist-sim eco-slvt-share eco-floor-geometry eco-flat-timing eco-ir-share

eco-scan-sim:
	$(call eco_check,scan-sim-top)

eco-mbist-sim: eco-sources
	$(call eco_check,mbist-sim)

eco-slvt-share:
	$(call eco_check,slvt-share)

eco-floor-geometry:
	$(call eco_check,floor-geometry)

# sign-off of the top with the ECO writes the report that this reads, so
# the check fails until that run has been made
eco-ir-share:
	$(call eco_check,ir-share)

eco-flat-timing: $(ECO_LAYOUT)/eco.odb $(SLICE)/10_final.odb
	$(call eco_check,flat-timing-check)

eco-flat-timing-check:
	$(call eco_check,flat-timing-check)
