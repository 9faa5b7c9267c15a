# the router's timer for the own checks in checks.mk

SRAM_DB ?= $(LAYOUT_DIR)/eca_slice/10_final.odb
SRAM_SPEF ?= $(LAYOUT_DIR)/eca_slice/final.spef
SRAM_SDC ?= constraints/eca_slice.sdc
SRAM_MIN_SLACK_PS ?= 30

.PHONY: sram-slack

# sram_slack: constraints, output folder; prints the report, else the
# errors of the log
sram_slack = mkdir -p $(2) && rm -f $(2)/eca_slice.rpt && \
	LEVEL=eca_slice RESULTS=$(LAYOUT_DIR)/eca_slice PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(LAYOUT_DIR)/eca_slice/final.v SDC=$(1) FLOW_DIR=flow CHECK_DB=$(SRAM_DB) CHECK_SPEF=$(SRAM_SPEF) \
	CHECK_REPORT=$(2)/eca_slice.rpt MIN_SLACK_PS=$(SRAM_MIN_SLACK_PS) LISTED_PATHS=20 \
	$(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2)/eca_slice.log scripts/sram_slack.tcl \
		> /dev/null; \
	status=$$?; echo "laypnr sram_slack.tcl: exit $$status, log $(2)/eca_slice.log"; \
	if [ -s $(2)/eca_slice.rpt ]; then cat $(2)/eca_slice.rpt; else grep -E '^\[ERROR|^Error' $(2)/eca_slice.log; exit 1; fi; \
	exit $$status

sram-slack:
	@$(call sram_slack,$(SRAM_SDC),$(CHECK_DIR)/sram_slack)

# clock arrival at every sink of each final level at SS, with a summary by
# group; a table, not a check
CLOCK_COMMON_eca_slice := common.tcl
CLOCK_COMMON_eca_top := top_common.tcl
CLOCK_BLOCKS_eca_top := --blocks eca_slice

.PHONY: clock-arrivals
clock-arrivals: $(foreach level,eca_slice eca_top,clock-arrivals-$(level))

clock-arrivals-%:
	@mkdir -p $(CHECK_DIR)/clock_arrivals
	@LEVEL=$* RESULTS=$(LAYOUT_DIR)/$* PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(LAYOUT_DIR)/$*/final.v SDC=constraints/$*.sdc FLOW_DIR=flow CHECK_COMMON=$(CLOCK_COMMON_$*) \
	CHECK_DB=$(LAYOUT_DIR)/$*/10_final.odb CHECK_SPEF=$(LAYOUT_DIR)/$*/final.spef \
	CHECK_REPORT=$(CHECK_DIR)/clock_arrivals/$*.csv \
	$(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(CHECK_DIR)/clock_arrivals/$*.log \
		scripts/clock_arrivals.tcl > /dev/null \
		|| { grep -E '^\[ERROR|^Error' $(CHECK_DIR)/clock_arrivals/$*.log; exit 1; }
	@python3 scripts/clock_groups.py $(CLOCK_BLOCKS_$*) $(CHECK_DIR)/clock_arrivals/$*.csv > $(CHECK_DIR)/clock_arrivals/$*.txt
	@cat $(CHECK_DIR)/clock_arrivals/$*.txt

# hold requirement behind each class of hold buffer chain of each final
# level at FF, a few paths a class; a table, not a check
.PHONY: hold-requirements
hold-requirements: $(foreach level,eca_slice eca_top,hold-requirements-$(level))

hold-requirements-%:
	@mkdir -p $(CHECK_DIR)/hold_requirements
	@LEVEL=$* RESULTS=$(LAYOUT_DIR)/$* PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(LAYOUT_DIR)/$*/final.v SDC=constraints/$*.sdc FLOW_DIR=flow CHECK_COMMON=$(CLOCK_COMMON_$*) \
	CHECK_DB=$(LAYOUT_DIR)/$*/10_final.odb CHECK_SPEF=$(LAYOUT_DIR)/$*/final.spef CHECK_CORNER=fast \
	CHECK_REPORT=$(CHECK_DIR)/hold_requirements/$*.txt \
	$(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(CHECK_DIR)/hold_requirements/$*.log \
		scripts/hold_requirements.tcl > /dev/null \
		|| { grep -E '^\[ERROR|^Error' $(CHECK_DIR)/hold_requirements/$*.log; exit 1; }
	@cat $(CHECK_DIR)/hold_requirements/$*.txt
