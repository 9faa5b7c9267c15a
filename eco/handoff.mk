# the hand-off of the top with the ECO, release 1.2, beside release 1.1's

ECO_FINAL := $(ECO_DIR)/final
ECO_HANDOFF_DIR := build/handoff-eco
ECO_VIEW_DIR := $(ECO_FINAL)/views

.PHONY: eco-handoff eco-handoff-eca_slice eco-handoff-eca_top eco-views

# the stage scripts read 10_final.odb and final.* in their results folder,
# so the ECO's outputs are linked there under those names
$(addprefix $(ECO_LAYOUT)/eco,.def .v .spef): $(ECO_LAYOUT)/eco.odb

$(ECO_FINAL)/10_final.odb: $(addprefix $(ECO_LAYOUT)/eco,.odb .def .v .spef .gds) FORCE
	@mkdir -p $(ECO_FINAL)
	@$(call stage_current,ln,$(addprefix $(ECO_FINAL)/final,.def .v .spef .gds)) || { \
		ln -f $(ECO_LAYOUT)/eco.odb $@ \
		&& $(foreach kind,def v spef gds,ln -f $(ECO_LAYOUT)/eco.$(kind) $(ECO_FINAL)/final.$(kind) &&) \
		$(call stage_record,ln); }

$(addprefix $(ECO_FINAL)/final,.def .v .spef .gds): $(ECO_FINAL)/10_final.odb

# sessions and views as the top's, on the ECO's database
$(eval $(call handoff_sessions,eca_top,$(ECO_FINAL),$(TOP_INPUTS),eco_stage))

ECO_VIEW_OUTPUTS_ss := $(addprefix $(ECO_VIEW_DIR)/eca_top,.lef .v .spef)

$(ECO_VIEW_DIR)/eca_top_%.lib: $(ECO_FINAL)/10_final.odb flow/top_views.tcl $(TOP_INPUTS) FORCE
	$(call eco_stage,eca_top,top_views,SDC_WITHOUT_DRIVERS=1 VIEW_CORNER=$*,views_$*,$(ECO_VIEW_OUTPUTS_$*))

$(ECO_VIEW_DIR)/eca_top.lef: $(ECO_VIEW_DIR)/eca_top_ss.lib

eco-views: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_VIEW_DIR)/eca_top_$(corner).lib)

# the slice is unchanged, so its views and sessions are release 1.1's
$(eval $(call handoff_level,eca_slice,$(SLICE),$(SLICE_VIEW_DIR),$(ECO_HANDOFF_DIR),eco-handoff-eca_slice))
$(eval $(call handoff_level,eca_top,$(ECO_FINAL),$(ECO_VIEW_DIR),$(ECO_HANDOFF_DIR),eco-handoff-eca_top))

# the ECO moves no pin: eco-check holds the ECO's DEF to the floorplan's
# pin order, which must equal the committed one
eco-handoff: eco-check eco-handoff-eca_slice eco-handoff-eca_top
	$(call handoff_views,$(ECO_HANDOFF_DIR))

# make handoff hands off release 1.2 beside release 1.1's views
handoff: eco-handoff
