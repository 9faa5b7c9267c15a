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

.PHONY: synth-slice synth-top equiv-slice equiv-top equiv-top-units equiv-slice-placed synth-timing-slice synth-timing-top

synth-slice: $(SYNTH_DIR)/eca_slice/synth.v
synth-top: $(SYNTH_DIR)/eca_top/synth.v

# synth: top, black boxes, their Liberty, kept units, how they are kept
define synth
	rm -rf $(SYNTH_DIR)/$(1)/stages
	mkdir -p $(SYNTH_DIR)/$(1)
	printf '%s\n' $(call design_list,$(1),files) > $(SYNTH_DIR)/$(1)/files.txt
	@echo "gatesyn $(1): $(SYNTH_DIR)/$(1)/synth.log"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(SYNTH_DIR)/$(1) SYNTH_FILES=$(SYNTH_DIR)/$(1)/files.txt \
	SYNTH_INCLUDE="$(call design_list,$(1),inc)" SYNTH_BLACKBOX="$(2)" \
	SYNTH_LIBS="$(STD_LIBS)" SYNTH_MACRO_LIBS="$(3)" SYNTH_UNITS="$(4)" SYNTH_KEEP="$(5)" \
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

# the top's units keep the ports of their text, so that each can be proved
# alone. Without -in_place constants and equal wires cross their borders.
$(SYNTH_DIR)/eca_top/synth.v $(SYNTH_DIR)/eca_top/synth_hier.v &: designs/eca_top.json \
		$(call design_list,eca_top,files) constraints/eca_top.sdc tools/synth.tcl \
		scripts/synth_counts.py $(SLICE_LIB)
	$(call synth,eca_top,eca_slice,$(SLICE_LIB),$(TOP_UNITS),-in_place)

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

# the top unit by unit: each unit's module of the hierarchical netlist
# against its text, and the top's own logic with the units as black boxes
EQ_UNIT_ROOT = $(EQ_ROOT)/eca_top/units
EQ_UNIT_NETLIST ?= $(SYNTH_DIR)/eca_top/synth_hier.v
EQ_UNITS ?= eca_top $(TOP_UNITS)
EQ_UNIT_WALL_S ?= 1200
EQ_UNIT_THREADS ?= 4
EQ_UNIT_JOBS ?= 2
# parameters that the top sets, as the widths of ports of the netlist's module
EQ_UNIT_PARAMETERS_eca_spine := CONTROL_WIDTH=control_d DATA_WIDTH=data_d

# equivalence of one unit: module, reset, golden_x
define equiv_unit
	rm -rf $(EQ_UNIT_ROOT)/$(1)
	mkdir -p $(EQ_UNIT_ROOT)/$(1)/in
	@gatesyn ref --top $(1) $(addprefix --lib ,$(STD_LIBS)) \
		$(addprefix --blackbox ,eca_slice $(filter-out $(1),$(TOP_UNITS))) \
		$(if $(EQ_UNIT_PARAMETERS_$(1)),$(addprefix -G ,$(shell python3 scripts/netlist_unit.py \
			$(EQ_UNIT_NETLIST) $(1) --widths $(EQ_UNIT_PARAMETERS_$(1))))) \
		$(if $(filter eca_top,$(1)),--remove-port scan_out) \
		-o $(EQ_UNIT_ROOT)/$(1)/in/ref.v $(call design_list,eca_top,files) \
		> $(EQ_UNIT_ROOT)/$(1)/ref.log 2>&1 || { tail -n 20 $(EQ_UNIT_ROOT)/$(1)/ref.log; exit 1; }
	python3 scripts/netlist_unit.py $(EQ_UNIT_NETLIST) $(1) \
		| python3 scripts/netlist_copy.py --drop-output scan_out /dev/stdin > $(EQ_UNIT_ROOT)/$(1)/in/net.v
	@sed -e 's|@TOP@|$(1)|g' -e 's|@WALL@|$(EQ_UNIT_WALL_S)|' -e 's|@THREADS@|$(EQ_UNIT_THREADS)|' \
		-e "s|@LIBS@|$(foreach lib,$(STD_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
		-e 's|@CONSTANTS@|$(if $(filter eca_top,$(1)),scan_en: 0)|' -e 's|@GOLDEN_X@|$(or $(3),free)|' \
		tools/equiv_unit.yaml.in > $(EQ_UNIT_ROOT)/$(1)/job.yaml
	$(if $(2),@printf 'reset: {%s}\nreset_cycles: %s\n' '$(2)' '$(EQ_RESET_CYCLES)' >> $(EQ_UNIT_ROOT)/$(1)/job.yaml)
	@cd $(EQ_UNIT_ROOT)/$(1) && { eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > exit; }
endef

# unit, verdict, exit, points, seconds, golden_x
EQ_UNIT_RESULT = python3 -c 'import json, sys; report = json.load(open(sys.argv[2] + "/report.json")); \
	points = report["comparison"]; read = lambda name: open(sys.argv[2] + "/" + name).read().strip(); \
	golden_x = [line.split()[1] for line in read("job.yaml").splitlines() if line.startswith("golden_x:")]; \
	print("%-16s %-14s exit %s %7s points %8.1f s   golden_x: %s" % (sys.argv[1], report["verdict"], \
	read("exit"), points["compare_points_compared"], report["resources"]["wall_s"], golden_x[0]))'

equiv-top-unit-%: $(EQ_UNIT_NETLIST)
	$(call equiv_unit,$*,$(EQ_UNIT_RESET_$*),$(EQ_UNIT_X_$*))

# every module of the netlist has its job, none ends other than exit 0
equiv-top-units: $(SYNTH_DIR)/eca_top/synth.v $(EQ_UNIT_NETLIST)
	@$(MAKE) --no-print-directory -j $(EQ_UNIT_JOBS) $(addprefix equiv-top-unit-,$(EQ_UNITS))
	@status=0; python3 scripts/netlist_flat_same.py $(EQ_UNIT_NETLIST) $(SYNTH_DIR)/eca_top/synth.v eca_top \
		|| status=1; \
	for unit in $(EQ_UNITS); do \
		folder=$(EQ_UNIT_ROOT)/$$unit; \
		if [ -s $$folder/report.json ]; then \
			$(EQ_UNIT_RESULT) $$unit $$folder; \
		else echo "$$unit: no report, $$(grep Verdict $$folder/eqcheck.out | tail -n 1)"; fi; \
		[ "$$(cat $$folder/exit)" = 0 ] || status=1; \
	done; \
	for module in $$(sed -n 's/^module \([^ (]*\).*/\1/p' $(EQ_UNIT_NETLIST)); do \
		case " eca_top $(TOP_UNITS) " in *" $$module "*) ;; \
		*) echo "$$module: a module of the netlist that no job proves"; status=1 ;; esac; \
	done; exit $$status

# the placed slice takes synthesis's hints too: without them release 2.3's
# slice ended with no answer after 14 minutes, with them it is proved in 20 s
equiv-slice-placed:
	test -n "$(PLACED_NETLIST)" || { echo "give PLACED_NETLIST=path"; exit 2; }
	$(call equiv,eca_slice,$(PLACED_NETLIST),eq_placed,,$(SLICE_MACRO_LIBS),$(SYNTH_DIR)/eca_slice/stages,on)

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
