# placement, clock tree, routing and views, for the Makefile's include

LAYOUT_THREADS ?= 8
LAYOUT_EXE ?= laypnr

# options of the router's own, passed to the stage scripts: the tree
# builder's limits on skew, a reserve for routing included, and on slew at
# the register clock pins, both in ps, and repair of the nets of ports under
# case analysis, such as the scan_en tree, which repair_design else skips
CTS_LIMITS ?= -max_skew 30 -max_slew 60
REPAIR_DESIGN_OPTIONS ?= -case_ports
LAYOUT_OPTIONS = CTS_LIMITS="$(CTS_LIMITS)" REPAIR_DESIGN_OPTIONS="$(REPAIR_DESIGN_OPTIONS)"

# the top's detailed routing stage sources this hook after routing
TOP_ROUTE_HOOK := tools/route_mend.tcl

# layout_stage: level, stage script, extra environment, log name, further
# outputs; runs only where the stamp of its inputs changed
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@$(call stage_current,$(LAYOUT_EXE) $(2) $(3) $(LAYOUT_OPTIONS),$(5)) || { \
		echo "laypnr $(1) $(2): $(LAYOUT_DIR)/$(1)/$(or $(4),$(2)).log"; \
		start=$$(date +%s); \
		LEVEL=$(1) RESULTS=$(LAYOUT_DIR)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
		NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) SIGNOFF_MODE=func $(LAYOUT_OPTIONS) $(3) \
		$(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit \
			-log $(LAYOUT_DIR)/$(1)/$(or $(4),$(2)).log flow/$(2).tcl > /dev/null \
			|| { grep -E '^\[ERROR|^Error' $(LAYOUT_DIR)/$(1)/$(or $(4),$(2)).log; exit 1; }; \
		echo "laypnr $(1) $(2): $$(( $$(date +%s) - start )) s"; \
		$(call stage_record,$(LAYOUT_EXE) $(2) $(3) $(LAYOUT_OPTIONS)); }
endef

# flat_timing: output folder, top netlist and parasitics, slice netlist,
# pairs of slice instance and parasitics, constraints
define flat_timing
	@mkdir -p $(1)
	@echo "laypnr flat timing: $(1)/flat_timing.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLAT_DIR=$(1) TOP_NETLIST=$(word 1,$(2)) TOP_SPEF=$(word 2,$(2)) \
		BLOCK_NETLIST=$(3) BLOCK_SPEFS="$(strip $(4))" SDC=$(5) \
		$(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(1)/flat_timing.log \
			scripts/flat_timing.tcl > /dev/null \
		|| { grep -E '^\[ERROR|^Error' $(1)/flat_timing.log; cat $(1)/summary.txt 2>/dev/null; exit 1; }
	@cat $(1)/summary.txt
endef
