PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LAYOUT_DIR := build/layout
HANDOFF_DIR := build/handoff
SYNTH_DIR := build/synth

-include tools/tools.mk
include tools/layout.mk
-include formal/model.mk

.PHONY: synth place slice-place top-place slice-views slice-timing top-timing \
	slice-check top-check slice-picture top-picture ci-flow ci
.DELETE_ON_ERROR:

synth: synth-slice synth-top
place: slice-place top-place

# inputs of each level
NETLIST_eca_slice ?= $(SYNTH_DIR)/eca_slice/synth.v
NETLIST_eca_top ?= $(SYNTH_DIR)/eca_top/synth.v
SDC_eca_slice ?= constraints/eca_slice.sdc
SDC_eca_top ?= constraints/eca_top.sdc
MODES := func mbist shift
FLOW_COMMON := flow/common.tcl

SLICE_VIEWS := $(LAYOUT_DIR)/eca_slice/eca_slice.lef $(LAYOUT_DIR)/eca_slice/eca_slice.lib
EXTRA_eca_slice :=
EXTRA_eca_top := $(SLICE_VIEWS) flow/eca_slice.cfg.tcl

# stages of a level, each saving a database and a DEF
define level_rules
$(LAYOUT_DIR)/$(1)/plan.tcl: $(NETLIST_$(1)) scripts/floorplan.py flow/$(1).cfg.tcl $(EXTRA_$(1))
	@mkdir -p $(LAYOUT_DIR)/$(1) $(HANDOFF_DIR)
	python3 scripts/floorplan.py $(1) --netlist $(NETLIST_$(1)) --platform $(PLATFORM_DIR) \
		--tcl $$@ --pins $(HANDOFF_DIR)/$(1).pins

$(LAYOUT_DIR)/$(1)/1_floorplan.odb: $(LAYOUT_DIR)/$(1)/plan.tcl flow/floorplan.tcl $(FLOW_COMMON) \
		flow/$(1).cfg.tcl $(SDC_$(1))
	$$(call layout_stage,$(1),floorplan)

$(LAYOUT_DIR)/$(1)/2_pdn.odb: $(LAYOUT_DIR)/$(1)/1_floorplan.odb flow/pdn.tcl flow/$(1).pdn.tcl
	$$(call layout_stage,$(1),pdn)

$(LAYOUT_DIR)/$(1)/3_scan_swap.odb: $(LAYOUT_DIR)/$(1)/2_pdn.odb flow/scan_swap.tcl
	$$(call layout_stage,$(1),scan_swap)

$(LAYOUT_DIR)/$(1)/4_global_place.odb: $(LAYOUT_DIR)/$(1)/3_scan_swap.odb flow/global_place.tcl
	$$(call layout_stage,$(1),global_place)

$(LAYOUT_DIR)/$(1)/5_scan_stitch.odb: $(LAYOUT_DIR)/$(1)/4_global_place.odb flow/scan_stitch.tcl
	$$(call layout_stage,$(1),scan_stitch)

$(LAYOUT_DIR)/$(1)/6_detail_place.odb: $(LAYOUT_DIR)/$(1)/5_scan_stitch.odb flow/detail_place.tcl
	$$(call layout_stage,$(1),detail_place)

$(LAYOUT_DIR)/$(1)/timing_%.rpt: $(LAYOUT_DIR)/$(1)/6_detail_place.odb flow/timing.tcl
	$$(call layout_stage,$(1),timing,SIGNOFF_MODE=$$* MODE=$$*,timing_$$*)

$(LAYOUT_DIR)/$(1)/timing.rpt: $(foreach mode,$(MODES),$(LAYOUT_DIR)/$(1)/timing_$(mode).rpt)
	cat $$^ > $$@
	@cat $$@

$(LAYOUT_DIR)/$(1)/6_detail_place.png: $(LAYOUT_DIR)/$(1)/6_detail_place.odb scripts/picture.py
	python3 scripts/picture.py $(LAYOUT_DIR)/$(1)/6_detail_place.def $$@ \
		$$(addprefix --lef ,$$(shell LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/lefs.tcl))
endef

$(foreach level,eca_slice eca_top,$(eval $(call level_rules,$(level))))

# slice views for the top, written from the placed slice until it is routed
$(SLICE_VIEWS) &: $(LAYOUT_DIR)/eca_slice/6_detail_place.odb flow/views.tcl
	$(call layout_stage,eca_slice,views,SDC_WITHOUT_DRIVERS=1)

slice-place: $(LAYOUT_DIR)/eca_slice/6_detail_place.odb
top-place: $(LAYOUT_DIR)/eca_top/6_detail_place.odb
slice-views: $(SLICE_VIEWS)
slice-timing: $(LAYOUT_DIR)/eca_slice/timing.rpt
top-timing: $(LAYOUT_DIR)/eca_top/timing.rpt
slice-picture: $(LAYOUT_DIR)/eca_slice/6_detail_place.png
top-picture: $(LAYOUT_DIR)/eca_top/6_detail_place.png

# floorplan and scan targets of a placed level
check_floorplan = python3 scripts/check_floorplan.py $(1) --def $(2) --platform $(PLATFORM_DIR) \
	--pins $(HANDOFF_DIR)/$(1).pins --chains $(LAYOUT_DIR)/$(1)/scan_chains.rpt $(3)

slice-check: $(LAYOUT_DIR)/eca_slice/6_detail_place.odb scripts/check_floorplan.py
	$(call check_floorplan,eca_slice,$(LAYOUT_DIR)/eca_slice/6_detail_place.def)

top-check: $(LAYOUT_DIR)/eca_top/6_detail_place.odb scripts/check_floorplan.py
	$(call check_floorplan,eca_top,$(LAYOUT_DIR)/eca_top/6_detail_place.def)

# the check must also fail: one macro turned back to R0 faces its pins away
# from the logic
ci-flow: slice-check
	sed -E '0,/ fakeram_256x128 \+ FIXED \( ([0-9]+) ([0-9]+) \) FN ;/s// fakeram_256x128 + FIXED ( \1 \2 ) N ;/' \
		$(LAYOUT_DIR)/eca_slice/6_detail_place.def > $(LAYOUT_DIR)/eca_slice/broken.def
	! $(call check_floorplan,eca_slice,$(LAYOUT_DIR)/eca_slice/broken.def,--quiet)

CI_TARGETS += ci-flow
ci: $(CI_TARGETS)
