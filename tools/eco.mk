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

# equiv_netlists: top, golden netlist, netlist, job folder, Liberty of boxes,
# control rule; both netlists without scan_out and the cells without
# function, registers paired by name
define equiv_netlists
	rm -rf $(EQ_ROOT)/$(1)/$(4)
	mkdir -p $(EQ_ROOT)/$(1)/$(4)/in
	python3 scripts/netlist_copy.py --drop-output scan_out --drop-cells '$(PLACED_CELLS)' \
		$(2) > $(EQ_ROOT)/$(1)/$(4)/in/golden.v
	python3 scripts/netlist_copy.py --drop-output scan_out --drop-cells '$(PLACED_CELLS)' \
		$(3) > $(EQ_ROOT)/$(1)/$(4)/in/net.v
	cp $(5) $(EQ_ROOT)/$(1)/$(4)/in/
	@sed -e 's|@TOP@|$(1)|g' -e 's|@WALL@|$(EQ_WALL_S)|' \
		-e "s|@LIBS@|$(foreach lib,$(STD_LIBS) $(addprefix in/,$(notdir $(5))),'$(lib)',)|" -e 's|,\]|]|' \
		-e 's|@CONTROL_RULE@|$(6)|' -e 's|@THREADS@|$(EQ_THREADS)|' tools/equiv_netlist.yaml.in > $(EQ_ROOT)/$(1)/$(4)/job.yaml
	@echo "eqcheck $(1) $(4): $(EQ_ROOT)/$(1)/$(4)/eqcheck.log"
	@cd $(EQ_ROOT)/$(1)/$(4) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -E 'Verdict' eqcheck.out | tail -n 1; \
		echo "eqcheck $(1) $(4): exit $$status"; exit $$status
endef

# eco_stage: a stage script on the ECO's final database, as layout_stage
# takes it (level, stage script, extra environment, log name, further
# outputs), with ECO_FINAL in place of the level's layout folder
define eco_stage
	@mkdir -p $(ECO_FINAL)
	@$(call stage_current,$(LAYOUT_EXE) $(2) $(3) $(LAYOUT_OPTIONS),$(5)) || { \
		echo "laypnr $(1) $(2): $(ECO_FINAL)/$(or $(4),$(2)).log"; \
		start=$$(date +%s); \
		LEVEL=$(1) RESULTS=$(ECO_FINAL) PLATFORM_DIR=$(PLATFORM_DIR) \
		NETLIST=$(ECO_FINAL)/final.v SDC=$(SDC_$(1)) SIGNOFF_MODE=func $(LAYOUT_OPTIONS) $(3) \
		$(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit \
			-log $(ECO_FINAL)/$(or $(4),$(2)).log flow/$(2).tcl > /dev/null \
			|| { grep -E '^\[ERROR|^Error' $(ECO_FINAL)/$(or $(4),$(2)).log; exit 1; }; \
		echo "laypnr $(1) $(2): $$(( $$(date +%s) - start )) s"; \
		$(call stage_record,$(LAYOUT_EXE) $(2) $(3) $(LAYOUT_OPTIONS)); }
endef
