PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LAYOUT_DIR := build/layout
HANDOFF_DIR := build/handoff
SYNTH_DIR := build/synth

# stamps: a recipe runs only when the content of its prerequisites or its
# key changed since its last good run, so dates never decide
stage_stamp = python3 scripts/stage_stamp.py $@ $(filter-out FORCE,$^) --key '$(strip $(1))' \
	--stamps $(LAYOUT_DIR)/stamps $(if $(strip $(2)),--outputs $(2))
stage_current = $(stage_stamp)
stage_record = $(stage_stamp) --write

-include tools/tools.mk
include tools/layout.mk
-include formal/model.mk
-include tools/sim.mk
include ci.mk
-include signoff.mk
-include checks.mk

.PHONY: synth place slice-place top-place slice-views slice-timing top-timing \
	slice-check top-check slice-picture top-picture slice-cts slice-route slice-final \
	slice-gds slice-final-check slice-final-picture top-cts top-route top-views top-gds top-final \
	top-final-picture top-final-check flat-timing flat-timing-check ci-flow ci FORCE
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

SLICE_VIEW_DIR := $(LAYOUT_DIR)/eca_slice/views
SLICE_VIEWS := $(SLICE_VIEW_DIR)/eca_slice.lef $(SLICE_VIEW_DIR)/eca_slice_ss.lib
EXTRA_eca_slice :=
EXTRA_eca_top := $(SLICE_VIEWS) flow/eca_slice.cfg.tcl

# stages of a level, each saving a database and a DEF
define level_rules
STAGE_INPUTS_$(1) := $(FLOW_COMMON) flow/$(1).cfg.tcl $(EXTRA_$(1))

$(LAYOUT_DIR)/$(1)/plan.tcl: $(NETLIST_$(1)) scripts/floorplan.py flow/$(1).cfg.tcl $(EXTRA_$(1)) FORCE
	@mkdir -p $(LAYOUT_DIR)/$(1) $(HANDOFF_DIR)
	@$$(call stage_current,floorplan.py) || { \
		python3 scripts/floorplan.py $(1) --netlist $(NETLIST_$(1)) --platform $(PLATFORM_DIR) \
			--tcl $$@ --pins $(HANDOFF_DIR)/$(1).pins && $$(call stage_record,floorplan.py); }

# the floorplan stage reads the netlist itself, so its content counts too
$(LAYOUT_DIR)/$(1)/1_floorplan.odb: $(LAYOUT_DIR)/$(1)/plan.tcl $(NETLIST_$(1)) flow/floorplan.tcl \
		$$(STAGE_INPUTS_$(1)) $(SDC_$(1)) FORCE
	$$(call layout_stage,$(1),floorplan)

$(LAYOUT_DIR)/$(1)/2_pdn.odb: $(LAYOUT_DIR)/$(1)/1_floorplan.odb flow/pdn.tcl flow/$(1).pdn.tcl \
		$$(STAGE_INPUTS_$(1)) FORCE
	$$(call layout_stage,$(1),pdn)

$(LAYOUT_DIR)/$(1)/3_scan_swap.odb: $(LAYOUT_DIR)/$(1)/2_pdn.odb flow/scan_swap.tcl \
		$$(STAGE_INPUTS_$(1)) FORCE
	$$(call layout_stage,$(1),scan_swap)

$(LAYOUT_DIR)/$(1)/4_global_place.odb: $(LAYOUT_DIR)/$(1)/3_scan_swap.odb flow/global_place.tcl \
		$$(STAGE_INPUTS_$(1)) FORCE
	$$(call layout_stage,$(1),global_place)

$(LAYOUT_DIR)/$(1)/5_scan_stitch.odb: $(LAYOUT_DIR)/$(1)/4_global_place.odb flow/scan_stitch.tcl \
		$$(STAGE_INPUTS_$(1)) FORCE
	$$(call layout_stage,$(1),scan_stitch)

$(LAYOUT_DIR)/$(1)/6_detail_place.odb: $(LAYOUT_DIR)/$(1)/5_scan_stitch.odb flow/detail_place.tcl \
		$$(STAGE_INPUTS_$(1)) $(SDC_$(1)) FORCE
	$$(call layout_stage,$(1),detail_place)

$(LAYOUT_DIR)/$(1)/timing_%.rpt: $(LAYOUT_DIR)/$(1)/6_detail_place.odb flow/timing.tcl \
		$$(STAGE_INPUTS_$(1)) $(SDC_$(1)) FORCE
	$$(call layout_stage,$(1),timing,SIGNOFF_MODE=$$* MODE=$$*,timing_$$*)

$(LAYOUT_DIR)/$(1)/timing.rpt: $(foreach mode,$(MODES),$(LAYOUT_DIR)/$(1)/timing_$(mode).rpt)
	cat $$^ > $$@
	@cat $$@

$(LAYOUT_DIR)/$(1)/6_detail_place.png: $(LAYOUT_DIR)/$(1)/6_detail_place.odb scripts/picture.py FORCE
	@$$(call stage_current,picture.py) || { \
		python3 scripts/picture.py $(LAYOUT_DIR)/$(1)/6_detail_place.def $$@ \
			$$(addprefix --lef ,$$(shell LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/lefs.tcl)) \
		&& $$(call stage_record,picture.py); }
endef

$(foreach level,eca_slice eca_top,$(eval $(call level_rules,$(level))))

# the slice goes on to routing, its final layout and the views for the top
SLICE := $(LAYOUT_DIR)/eca_slice
SLICE_INPUTS := $(STAGE_INPUTS_eca_slice) $(SDC_eca_slice)

$(SLICE)/7_cts.odb: $(SLICE)/6_detail_place.odb flow/cts.tcl flow/scan_order.tcl $(SLICE_INPUTS) FORCE
	$(call layout_stage,eca_slice,cts)

$(SLICE)/8_global_route.odb: $(SLICE)/7_cts.odb flow/global_route.tcl $(SLICE_INPUTS) FORCE
	$(call layout_stage,eca_slice,global_route)

$(SLICE)/9_detail_route.odb: $(SLICE)/8_global_route.odb flow/detail_route.tcl $(SLICE_INPUTS) FORCE
	$(call layout_stage,eca_slice,detail_route)

$(SLICE)/10_final.odb: $(SLICE)/9_detail_route.odb flow/final.tcl $(SLICE_INPUTS) FORCE
	$(call layout_stage,eca_slice,final,,,$(addprefix $(SLICE)/final,.def .v .spef))

$(SLICE)/final.gds: $(SLICE)/10_final.odb scripts/gds_merge.py FORCE
	@$(call stage_current,gds_merge.py) || { \
		python3 scripts/gds_merge.py $(SLICE)/final.def $@ --platform $(PLATFORM_DIR) \
			--allow-empty 'fake.*' $(addprefix --lef ,$(shell LEVEL=eca_slice PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/lefs.tcl)) \
		&& $(call stage_record,gds_merge.py); }

# views, one corner a session, from the SDC without drivers
VIEW_OUTPUTS_ss := $(addprefix $(SLICE_VIEW_DIR)/eca_slice,.lef .v .spef)

$(SLICE_VIEW_DIR)/eca_slice_%.lib: $(SLICE)/10_final.odb flow/views.tcl $(SLICE_INPUTS) FORCE
	$(call layout_stage,eca_slice,views,SDC_WITHOUT_DRIVERS=1 VIEW_CORNER=$*,views_$*,$(VIEW_OUTPUTS_$*) $(SLICE_VIEW_DIR)/eca_slice_clock_$*.txt)

$(SLICE_VIEW_DIR)/eca_slice.lef: $(SLICE_VIEW_DIR)/eca_slice_ss.lib
$(SLICE_VIEW_DIR)/eca_slice_clock_ss.txt: $(SLICE_VIEW_DIR)/eca_slice_ss.lib

$(SLICE)/final.png: $(SLICE)/10_final.odb scripts/picture.py FORCE
	@$(call stage_current,picture.py) || { \
		python3 scripts/picture.py $(SLICE)/final.def $@ --layers M5,M6 \
			$(addprefix --lef ,$(shell LEVEL=eca_slice PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/lefs.tcl)) \
		&& $(call stage_record,picture.py); }

# the top goes on in the same stages, timed by the slices' view of each
# corner, and its GDS takes in the slice's own
TOP := $(LAYOUT_DIR)/eca_top
TOP_VIEW_DIR := $(TOP)/views
TOP_INPUTS := $(STAGE_INPUTS_eca_top) flow/top_common.tcl $(SDC_eca_top) \
	$(foreach corner,ss tt ff,$(SLICE_VIEW_DIR)/eca_slice_$(corner).lib) $(SLICE_VIEW_DIR)/eca_slice_clock_ss.txt

$(TOP)/7_cts.odb: $(TOP)/6_detail_place.odb flow/top_cts.tcl flow/scan_order.tcl $(TOP_INPUTS) FORCE
	$(call layout_stage,eca_top,top_cts,,cts)

$(TOP)/8_global_route.odb: $(TOP)/7_cts.odb flow/top_global_route.tcl $(TOP_INPUTS) FORCE
	$(call layout_stage,eca_top,top_global_route,,global_route)

$(TOP)/9_detail_route.odb: $(TOP)/8_global_route.odb flow/top_detail_route.tcl $(TOP_ROUTE_HOOK) $(TOP_INPUTS) FORCE
	$(call layout_stage,eca_top,top_detail_route,ROUTE_HOOK=$(TOP_ROUTE_HOOK),detail_route)

$(TOP)/10_final.odb: $(TOP)/9_detail_route.odb flow/top_final.tcl $(TOP_INPUTS) FORCE
	$(call layout_stage,eca_top,top_final,,final,$(addprefix $(TOP)/final,.def .v .spef))

$(TOP)/final.gds: $(TOP)/10_final.odb $(SLICE)/final.gds scripts/gds_merge.py scripts/gds_blocks.py FORCE
	@$(call stage_current,gds_merge.py gds_blocks.py) || { \
		python3 scripts/gds_merge.py $(TOP)/final.def $(TOP)/cells.gds --platform $(PLATFORM_DIR) \
			--allow-empty eca_slice $(addprefix --lef ,$(shell LEVEL=eca_top PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/lefs.tcl)) \
		&& python3 scripts/gds_blocks.py $(TOP)/cells.gds $@ --block $(SLICE)/final.gds \
		&& $(call stage_record,gds_merge.py gds_blocks.py); }

TOP_VIEW_OUTPUTS_ss := $(addprefix $(TOP_VIEW_DIR)/eca_top,.lef .v .spef)

$(TOP_VIEW_DIR)/eca_top_%.lib: $(TOP)/10_final.odb flow/top_views.tcl $(TOP_INPUTS) FORCE
	$(call layout_stage,eca_top,top_views,SDC_WITHOUT_DRIVERS=1 VIEW_CORNER=$*,views_$*,$(TOP_VIEW_OUTPUTS_$*))

$(TOP_VIEW_DIR)/eca_top.lef: $(TOP_VIEW_DIR)/eca_top_ss.lib

$(TOP)/final.png: $(TOP)/10_final.odb scripts/picture.py FORCE
	@$(call stage_current,picture.py) || { \
		python3 scripts/picture.py $(TOP)/final.def $@ --layers M6,M7 \
			$(addprefix --lef ,$(shell LEVEL=eca_top PLATFORM_DIR=$(PLATFORM_DIR) tclsh flow/lefs.tcl)) \
		&& $(call stage_record,picture.py); }

slice-place: $(LAYOUT_DIR)/eca_slice/6_detail_place.odb
top-place: $(LAYOUT_DIR)/eca_top/6_detail_place.odb
slice-cts: $(SLICE)/7_cts.odb
slice-route: $(SLICE)/9_detail_route.odb
slice-views: $(SLICE_VIEWS) $(foreach corner,tt ff,$(SLICE_VIEW_DIR)/eca_slice_$(corner).lib)
slice-gds: $(SLICE)/final.gds
slice-final: $(SLICE)/10_final.odb slice-gds slice-views slice-final-picture slice-final-check
slice-timing: $(LAYOUT_DIR)/eca_slice/timing.rpt
top-timing: $(LAYOUT_DIR)/eca_top/timing.rpt
slice-picture: $(LAYOUT_DIR)/eca_slice/6_detail_place.png
slice-final-picture: $(SLICE)/final.png
top-picture: $(LAYOUT_DIR)/eca_top/6_detail_place.png
top-cts: $(TOP)/7_cts.odb
top-route: $(TOP)/9_detail_route.odb
top-views: $(foreach corner,ss tt ff,$(TOP_VIEW_DIR)/eca_top_$(corner).lib)
top-gds: $(TOP)/final.gds
top-final: $(TOP)/10_final.odb top-gds top-views top-final-picture top-final-check
top-final-picture: $(TOP)/final.png

FORCE:

include handoff.mk

# flat timing of both levels: each slice instance takes its own
# parasitics, which a make variable can point elsewhere
FLAT_DIR := build/flat
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final.spef
SLICE_INSTANCES := u_slice0 u_slice1 u_slice2 u_slice3
$(foreach instance,$(SLICE_INSTANCES),$(eval SPEF_$(instance) ?= $(SLICE)/final.spef))

flat-timing: $(TOP)/10_final.odb $(SLICE)/10_final.odb
	@$(MAKE) --no-print-directory flat-timing-check

# the same on what is built, remaking nothing
flat-timing-check:
	$(call flat_timing,$(FLAT_DIR),$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF),$(SLICE)/final.v,\
		$(foreach instance,$(SLICE_INSTANCES),$(instance) $(SPEF_$(instance))),$(SDC_eca_top))

# floorplan and scan targets of a placed or routed level
check_floorplan = python3 scripts/check_floorplan.py $(1) --def $(2) --platform $(PLATFORM_DIR) \
	--pins $(HANDOFF_DIR)/$(1).pins --chains $(LAYOUT_DIR)/$(1)/scan_chains.rpt $(3)

slice-check: $(LAYOUT_DIR)/eca_slice/6_detail_place.odb scripts/check_floorplan.py
	$(call check_floorplan,eca_slice,$(LAYOUT_DIR)/eca_slice/6_detail_place.def,--stage placed)

slice-final-check: $(SLICE)/10_final.odb scripts/check_floorplan.py
	$(call check_floorplan,eca_slice,$(SLICE)/final.def,--stage routed)

top-check: $(LAYOUT_DIR)/eca_top/6_detail_place.odb scripts/check_floorplan.py
	$(call check_floorplan,eca_top,$(LAYOUT_DIR)/eca_top/6_detail_place.def,--stage placed)

top-final-check: $(TOP)/10_final.odb scripts/check_floorplan.py
	$(call check_floorplan,eca_top,$(TOP)/final.def,--stage routed)

# the check must also fail: one macro turned back to R0 faces its pins away
# from the logic
ci-flow: slice-check
	sed -E '0,/ fakeram_256x128 \+ FIXED \( ([0-9]+) ([0-9]+) \) FN ;/s// fakeram_256x128 + FIXED ( \1 \2 ) N ;/' \
		$(LAYOUT_DIR)/eca_slice/6_detail_place.def > $(LAYOUT_DIR)/eca_slice/broken.def
	! $(call check_floorplan,eca_slice,$(LAYOUT_DIR)/eca_slice/broken.def,--stage placed --quiet)

CI_TARGETS += ci-flow
ci: $(CI_TARGETS)
