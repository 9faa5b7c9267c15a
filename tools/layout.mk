# placement and views, for the Makefile's include

LAYOUT_THREADS ?= 4
LAYOUT_EXE ?= laypnr

# layout_stage: level, stage script, extra environment, log name
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/$(1)
	@echo "laypnr $(1) $(2): $(LAYOUT_DIR)/$(1)/$(or $(4),$(2)).log"
	@LEVEL=$(1) RESULTS=$(LAYOUT_DIR)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) SIGNOFF_MODE=func $(3) \
	$(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit \
		-log $(LAYOUT_DIR)/$(1)/$(or $(4),$(2)).log flow/$(2).tcl > /dev/null \
		|| { grep -E '^\[ERROR|^Error' $(LAYOUT_DIR)/$(1)/$(or $(4),$(2)).log; exit 1; }
endef
