# synthesis, equivalence and synthesis-side timing, for the Makefile's include

ASAP7_LIB_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
SYNTH_VT ?= LVT RVT SLVT
SYNTH_LEAK_PRICE ?= 0.3
SYNTH_DERATE ?= 0.05
SYNTH_DIR := build/synth
EQ_ROOT = $(shell readlink -f build)/synth
EQ_WALL_S ?= 3600
EQ_THREADS ?= 8
# a reset that the proof may hold from the start, and its cycles; none by default
EQ_RESET ?=
EQ_RESET_CYCLES ?= 20

STD_LIBS := $(foreach vt,$(SYNTH_VT), \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# per level
SLICE_MACROS := fakeram_256x64 fakeram_256x128 fakeregfile_128x64
SLICE_MACRO_LIBS := $(foreach macro,$(SLICE_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
SLICE_UNITS ?= eca_slice_in eca_order eca_hold eca_fold_lane eca_gf_array eca_accum eca_slice_out eca_bist_collar
TOP_UNITS ?= eca_ingress eca_spine eca_completion eca_mem_stage eca_mbist_ctrl eca_reset_sync
SLICE_LIB ?= $(SYNTH_DIR)/eca_top/eca_slice_budget.lib
PLACED_CELLS ?= TAPCELL* FILLER* DECAP*

design_list ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' designs/$(1).json $(2) 2>/dev/null)

.PHONY: synth-slice synth-top equiv-slice equiv-top equiv-slice-placed synth-timing-slice synth-timing-top

synth-slice: $(SYNTH_DIR)/eca_slice/synth.v
synth-top: $(SYNTH_DIR)/eca_top/synth.v

# synth: top, black boxes, their Liberty, kept units
define synth
	rm -rf $(SYNTH_DIR)/$(1)/stages
	mkdir -p $(SYNTH_DIR)/$(1)
	printf '%s\n' $(call design_list,$(1),files) > $(SYNTH_DIR)/$(1)/files.txt
	@echo "gatesyn $(1): $(SYNTH_DIR)/$(1)/synth.log"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(SYNTH_DIR)/$(1) SYNTH_FILES=$(SYNTH_DIR)/$(1)/files.txt \
	SYNTH_INCLUDE="$(call design_list,$(1),inc)" SYNTH_BLACKBOX="$(2)" \
	SYNTH_LIBS="$(STD_LIBS)" SYNTH_MACRO_LIBS="$(3)" SYNTH_UNITS="$(4)" \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_DERATE=$(SYNTH_DERATE) SYNTH_SDC=constraints/$(1).sdc SIGNOFF_MODE=func \
	gatesyn --run-record $(SYNTH_DIR)/$(1)/run.json tools/synth.tcl \
		> $(SYNTH_DIR)/$(1)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/$(1)/synth.log; exit 1; }
	@grep -E '^(ERROR|Warning|Note: \[FLOW-04)' $(SYNTH_DIR)/$(1)/synth.log | sort | uniq -c | sort -rn | head -n 30
	@python3 scripts/synth_counts.py $(SYNTH_DIR)/$(1)/synth.v $(1) $(2) > $(SYNTH_DIR)/$(1)/counts.txt
	@cat $(SYNTH_DIR)/$(1)/counts.txt
endef

$(SYNTH_DIR)/eca_slice/synth.v: designs/eca_slice.json $(call design_list,eca_slice,files) \
		constraints/eca_slice.sdc tools/synth.tcl scripts/synth_counts.py
	$(call synth,eca_slice,$(SLICE_MACROS),$(SLICE_MACRO_LIBS),$(SLICE_UNITS))

$(SYNTH_DIR)/eca_top/synth.v: designs/eca_top.json $(call design_list,eca_top,files) \
		constraints/eca_top.sdc tools/synth.tcl scripts/synth_counts.py $(SLICE_LIB)
	$(call synth,eca_top,eca_slice,$(SLICE_LIB),$(TOP_UNITS))

# the slice as the top sees it before its own views exist: port budgets only
$(SYNTH_DIR)/eca_top/eca_slice_budget.lib: designs/eca_slice.json $(call design_list,eca_slice,files) \
		scripts/slice_budget_lib.py
	mkdir -p $(@D)
	gatesyn ports --top eca_slice $(addprefix -I ,$(call design_list,eca_slice,inc)) \
		-o $(@D)/eca_slice_ports.json $(call design_list,eca_slice,files)
	python3 scripts/slice_budget_lib.py $(@D)/eca_slice_ports.json > $@

# equivalence: top, netlist, job folder, black boxes, Liberty of boxes and macros, hints folder,
# control rule
# eqcheck refuses links in its path and inputs in its own folder, so each
# job runs in the real build folder with its inputs in in/
define equiv
	rm -rf $(EQ_ROOT)/$(1)/$(3)
	mkdir -p $(EQ_ROOT)/$(1)/$(3)/in
	@echo "gatesyn ref $(1): $(EQ_ROOT)/$(1)/$(3)/ref.log"
	@gatesyn ref --top $(1) $(addprefix --lib ,$(STD_LIBS) $(5)) $(addprefix --blackbox ,$(4)) \
		$(addprefix -I ,$(call design_list,$(1),inc)) --remove-port scan_out \
		--findings $(EQ_ROOT)/$(1)/$(3)/in/findings.txt -o $(EQ_ROOT)/$(1)/$(3)/in/ref.v \
		$(call design_list,$(1),files) > $(EQ_ROOT)/$(1)/$(3)/ref.log 2>&1 \
		|| { tail -n 20 $(EQ_ROOT)/$(1)/$(3)/ref.log; exit 1; }
	python3 scripts/netlist_copy.py --drop-output scan_out --drop-cells '$(PLACED_CELLS)' \
		$(2) > $(EQ_ROOT)/$(1)/$(3)/in/net.v
	$(if $(6),cp -r $(6) $(EQ_ROOT)/$(1)/$(3)/in/stages)
	cp $(5) $(EQ_ROOT)/$(1)/$(3)/in/
	@sed -e 's|@TOP@|$(1)|g' -e 's|@WALL@|$(EQ_WALL_S)|' \
		-e "s|@LIBS@|$(foreach lib,$(STD_LIBS) $(addprefix in/,$(notdir $(5))),'$(lib)',)|" -e 's|,\]|]|' \
		-e "s|@HINTS@|$(if $(6),'in/stages')|" -e 's|@CONTROL_RULE@|$(7)|' -e 's|@THREADS@|$(EQ_THREADS)|' tools/equiv.yaml.in > $(EQ_ROOT)/$(1)/$(3)/job.yaml
	$(if $(EQ_RESET),@printf 'reset: {%s}\nreset_cycles: %s\n' '$(EQ_RESET)' '$(EQ_RESET_CYCLES)' >> $(EQ_ROOT)/$(1)/$(3)/job.yaml)
	@echo "eqcheck $(1): $(EQ_ROOT)/$(1)/$(3)/eqcheck.log"
	@cd $(EQ_ROOT)/$(1)/$(3) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
		status=$$?; grep -E 'Verdict' eqcheck.out | tail -n 1; \
		echo "eqcheck $(1) $(3): exit $$status"; exit $$status
endef

equiv-slice: $(SYNTH_DIR)/eca_slice/synth.v
	$(call equiv,eca_slice,$<,eq,,$(SLICE_MACRO_LIBS),$(SYNTH_DIR)/eca_slice/stages,on)

# this eqcheck finds no partner for a reset synchronizer's flop under the
# control rule, even for a lone two-flop synchronizer, so the top runs
# without it, and controls: plain still ties every clear to one synchronizer
equiv-top: $(SYNTH_DIR)/eca_top/synth.v
	$(call equiv,eca_top,$<,eq,eca_slice,$(SLICE_LIB),$(SYNTH_DIR)/eca_top/stages,off)

equiv-slice-placed:
	test -n "$(PLACED_NETLIST)" || { echo "give PLACED_NETLIST=path"; exit 2; }
	$(call equiv,eca_slice,$(PLACED_NETLIST),eq_placed,,$(SLICE_MACRO_LIBS),,on)

# timing of the synthesized netlist, ideal clocks and no wires
TIMING_MODE ?= func
define timing
	mkdir -p $(SYNTH_DIR)/$(1)/timing
	@echo "laypnr timing $(1) $(TIMING_MODE): $(SYNTH_DIR)/$(1)/timing/"
	@TIMING_TOP=$(1) TIMING_NETLIST=$(SYNTH_DIR)/$(1)/synth.v TIMING_SDC=constraints/$(1).sdc \
	TIMING_LIBS="$(STD_LIBS) $(2)" TIMING_OUT=$(SYNTH_DIR)/$(1)/timing \
	SIGNOFF_MODE=$(TIMING_MODE) \
	laypnr -exit -no_splash -log $(SYNTH_DIR)/$(1)/timing/laypnr.log scripts/synth_timing.tcl > /dev/null \
		|| { tail -n 20 $(SYNTH_DIR)/$(1)/timing/laypnr.log; exit 1; }
	@cat $(SYNTH_DIR)/$(1)/timing/$(TIMING_MODE)_units.txt
endef

synth-timing-slice: $(SYNTH_DIR)/eca_slice/synth.v scripts/synth_timing.tcl
	$(call timing,eca_slice,$(SLICE_MACRO_LIBS))

synth-timing-top: $(SYNTH_DIR)/eca_top/synth.v scripts/synth_timing.tcl
	$(call timing,eca_top,$(SLICE_LIB))
