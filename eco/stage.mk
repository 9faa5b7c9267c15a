# the physical ECO of release 1.2 on the routed top of release 1.1

ECO_LAYOUT := $(ECO_DIR)/layout
ECO_NETLIST := $(ECO_SYNTH_DIR)/eca_top/synth.v
ECO_OUTPUTS := $(addprefix $(ECO_LAYOUT)/eco,.def .v .spef) $(ECO_LAYOUT)/summary.txt $(ECO_LAYOUT)/changes.txt

.PHONY: eco-cones eco-layout eco-gds eco-picture eco-check eco-equiv eco-equiv-synth eco-final

# the changed registers' cones, by function, as a patch for the layout
$(ECO_LAYOUT)/patch.txt: $(NETLIST_eca_top) $(ECO_NETLIST) $(TOP)/10_final.odb eco/cones.py \
		scripts/capture_cones.py scripts/netlist_connections.py FORCE
	@mkdir -p $(ECO_LAYOUT)
	@$(call stage_current,cones.py,$(ECO_LAYOUT)/cones.txt) || { \
		python3 eco/cones.py $(NETLIST_eca_top) $(ECO_NETLIST) $(addprefix --liberty ,$(STD_LIBS)) \
			--blocks $(SLICE_LIB) --layout $(TOP)/final.v --patch $@ --report $(ECO_LAYOUT)/cones.txt \
		&& $(call stage_record,cones.py); }

$(ECO_LAYOUT)/eco.odb: $(ECO_LAYOUT)/patch.txt $(TOP)/10_final.odb eco/layout.tcl $(TOP_INPUTS) FORCE
	$(call eco_layout,eco/layout.tcl,$(ECO_LAYOUT),$(ECO_OUTPUTS))

$(ECO_LAYOUT)/eco.gds: $(ECO_LAYOUT)/eco.odb $(SLICE)/final.gds scripts/gds_merge.py scripts/gds_blocks.py FORCE
	@$(call stage_current,gds_merge.py gds_blocks.py) || { \
		python3 scripts/gds_merge.py $(ECO_LAYOUT)/eco.def $(ECO_LAYOUT)/cells.gds --platform $(PLATFORM_DIR) \
			--allow-empty eca_slice $(addprefix --lef ,$(shell LEVEL=eca_top PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/lefs.tcl)) \
		&& python3 scripts/gds_blocks.py $(ECO_LAYOUT)/cells.gds $@ --block $(SLICE)/final.gds \
		&& $(call stage_record,gds_merge.py gds_blocks.py); }

$(ECO_LAYOUT)/eco.png: $(ECO_LAYOUT)/eco.odb scripts/picture.py FORCE
	@$(call stage_current,picture.py) || { \
		python3 scripts/picture.py $(ECO_LAYOUT)/eco.def $@ --layers M6,M7 \
			$(addprefix --lef ,$(shell LEVEL=eca_top PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/lefs.tcl)) \
		&& $(call stage_record,picture.py); }

eco-cones: $(ECO_LAYOUT)/patch.txt
eco-layout: $(ECO_LAYOUT)/eco.odb
eco-gds: $(ECO_LAYOUT)/eco.gds
eco-picture: $(ECO_LAYOUT)/eco.png
eco-final: eco-layout eco-gds eco-picture eco-check

# the floorplan check of the routed top, with the chains that the stage
# wrote; it reads the floorplan's plan beside the DEF
eco-check: $(ECO_LAYOUT)/eco.odb scripts/check_floorplan.py
	cp $(TOP)/plan.tcl $(ECO_LAYOUT)/plan.tcl
	python3 scripts/check_floorplan.py eca_top --def $(ECO_LAYOUT)/eco.def --platform $(PLATFORM_DIR) \
		--pins $(HANDOFF_DIR)/eca_top.pins --chains $(ECO_LAYOUT)/scan_chains.rpt --stage routed

# The patched top's synthesized netlist as the ECO keeps it: the release's
# synthesized netlist with the changed cones of the patched synthesis copied
# in, found as the layout stage finds them, and the gates that lost their
# loads swept. Sign-off's equiv holds the ECO's netlist to it.
ECO_KEPT_NETLIST := $(ECO_DIR)/netlist/synth.v

$(ECO_DIR)/netlist/patch.txt: $(NETLIST_eca_top) $(ECO_NETLIST) eco/cones.py scripts/capture_cones.py \
		scripts/netlist_connections.py
	@mkdir -p $(@D)
	python3 eco/cones.py $(NETLIST_eca_top) $(ECO_NETLIST) $(addprefix --liberty ,$(STD_LIBS)) \
		--blocks $(SLICE_LIB) --layout $(NETLIST_eca_top) --patch $@ --report $(@D)/cones.txt

$(ECO_KEPT_NETLIST): $(ECO_DIR)/netlist/patch.txt eco/netlist_patch.py
	python3 eco/netlist_patch.py $(NETLIST_eca_top) $< $(addprefix --liberty ,$(STD_LIBS)) \
		--blocks eca_slice -o $@

.PHONY: eco-netlist
eco-netlist: $(ECO_KEPT_NETLIST)

# That netlist against the patched RTL, without hints, since the synthesis
# stages that could serve as hints belong to the fresh synthesis. Without
# the reset the proof stops at once and asks for it.
eco-equiv: private EQ_ROOT = $(shell readlink -f build)/eco
eco-equiv: private EQ_THREADS = 4
eco-equiv: private EQ_WALL_S = 3000
eco-equiv: private EQ_RESET = rst_n: 0
eco-equiv: private design_list = $(shell python3 -c 'import json, sys; \
	print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' designs/$(1)_eco.json $(2))
eco-equiv: $(ECO_KEPT_NETLIST) eco-sources
	$(call equiv,eca_top,$(ECO_KEPT_NETLIST),equiv_rtl,eca_slice,$(SLICE_LIB),,off)

# the ECO's netlist against that netlist, register by register
eco-equiv-synth: private EQ_ROOT = $(shell readlink -f build)/eco
eco-equiv-synth: private EQ_THREADS = 4
eco-equiv-synth: $(ECO_LAYOUT)/eco.odb $(ECO_KEPT_NETLIST)
	$(call equiv_netlists,eca_top,$(ECO_KEPT_NETLIST),$(ECO_LAYOUT)/eco.v,equiv_synth,$(SLICE_LIB),off)
