# the ECO stage on the routed top, for eco/stage.mk

# eco_layout: stage script, output folder, further outputs; runs only where
# the stamp of its inputs changed
define eco_layout
	@mkdir -p $(2)
	@$(call stage_current,$(LAYOUT_EXE) $(1) $(LAYOUT_OPTIONS),$(3)) || { \
		echo "laypnr eca_top eco: $(2)/eco.log"; \
		start=$$(date +%s); \
		LEVEL=eca_top RESULTS=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST_eca_top) \
		SDC=$(SDC_eca_top) SIGNOFF_MODE=func ECO_RESULTS=$(2) ECO_PATCH=$(2)/patch.txt $(LAYOUT_OPTIONS) \
		$(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(2)/eco.log $(1) > /dev/null \
			|| { grep -E '^\[ERROR|^Error' $(2)/eco.log; exit 1; }; \
		echo "laypnr eca_top eco: $$(( $$(date +%s) - start )) s"; \
		$(call stage_record,$(LAYOUT_EXE) $(1) $(LAYOUT_OPTIONS)); }
	@cat $(2)/summary.txt
endef
