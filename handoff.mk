# the hand-off views of both levels, for the Makefile's include

HANDOFF_CORNERS := ss tt ff
PIN_ORDER_DIR := doc/pins

.PHONY: handoff handoff-eca_slice handoff-eca_top pin-order

# sessions on the final database, each with one mode and one corner: the
# constraints of each mode written out at SS, then read back alone, which
# must give the same slack, and the clock arrival at the registers at each
# corner, timed like the views without the ports' drivers. Arguments:
# level, folder of the final database, inputs, and the stage macro when it
# is not layout_stage
define handoff_sessions
$(2)/handoff/$(1)_%.sdc: $(2)/10_final.odb flow/handoff.tcl $(3) FORCE
	$$(call $(or $(4),layout_stage),$(1),handoff,SIGNOFF_MODE=$$* HANDOFF_CORNER=ss HANDOFF_WRITE=sdc \
		HANDOFF_OUT=$(2)/handoff,handoff_$$*,$(2)/handoff/$(1)_$$*_written.slack)

$(2)/handoff/$(1)_%_read.slack: $(2)/handoff/$(1)_%.sdc $(2)/10_final.odb flow/handoff.tcl $(3) FORCE
	$$(call $(or $(4),layout_stage),$(1),handoff,SIGNOFF_MODE=$$* HANDOFF_CORNER=ss HANDOFF_WRITE=check \
		HANDOFF_OUT=$(2)/handoff SDC=$(2)/handoff/$(1)_$$*.sdc,handoff_$$*_read)
	cmp $(2)/handoff/$(1)_$$*_written.slack $$@

$(2)/handoff/$(1)_clock_%.rpt: $(2)/10_final.odb flow/handoff.tcl $(3) FORCE
	$$(call $(or $(4),layout_stage),$(1),handoff,SIGNOFF_MODE=func SDC_WITHOUT_DRIVERS=1 HANDOFF_CORNER=$$* \
		HANDOFF_WRITE=clock HANDOFF_OUT=$(2)/handoff,handoff_clock_$$*)
endef

$(eval $(call handoff_sessions,eca_slice,$(SLICE),$(SLICE_INPUTS)))
$(eval $(call handoff_sessions,eca_top,$(TOP),$(TOP_INPUTS)))

# views of each corner, written one corner a session by the views stage;
# the kit has one set of extraction rules, so each corner's parasitics are
# the one extraction of the final stage. Arguments: level, folder of the
# final database, views folder, hand-off folder, target
define handoff_level
$(5): $(2)/final.gds $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib \
		$(2)/handoff/$(1)_clock_$(corner).rpt) $(foreach mode,$(MODES),$(2)/handoff/$(1)_$(mode)_read.slack) FORCE
	@mkdir -p $(4)
	rm -f $(4)/$(1).sdc $(4)/$(1).spef
	cp $(2)/final.gds $(4)/$(1).gds
	cp $(3)/$(1).lef $(3)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib) $(4)/
	$(foreach corner,$(HANDOFF_CORNERS),cp $(3)/$(1).spef $(4)/$(1)_$(corner).spef;)
	$(foreach mode,$(MODES),cp $(2)/handoff/$(1)_$(mode).sdc $(4)/$(1)_$(mode).sdc;)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(2)/handoff/$(1)_clock_$(corner).rpt $(4)/;)
	$(if $(filter-out $(HANDOFF_DIR),$(4)),cp $(HANDOFF_DIR)/$(1).pins $(4)/)
	test -s $(4)/$(1).pins
endef

$(eval $(call handoff_level,eca_slice,$(SLICE),$(SLICE_VIEW_DIR),$(HANDOFF_DIR),handoff-eca_slice))
$(eval $(call handoff_level,eca_top,$(TOP),$(TOP_VIEW_DIR),$(HANDOFF_DIR),handoff-eca_top))

# the views against their corners, the slice's budgets and insertion delay
# beside the top's clock arrival at the slices, the manifest, and the
# committed pin orders against the floorplan's
define handoff_views
	python3 scripts/check_views.py eca_slice=$(1) eca_top=$(1)
	python3 scripts/handoff_budgets.py --folder $(1) --block eca_slice --top eca_top \
		--csv $(1)/eca_slice_budgets.csv --rst $(1)/eca_slice_budgets.rst
	python3 scripts/handoff_manifest.py --folder $(1) --levels eca_slice eca_top \
		--corners $(HANDOFF_CORNERS) --modes $(MODES) --out $(1)/manifest.csv
	@for level in eca_slice eca_top; do \
		cmp -s $(1)/$$level.pins $(PIN_ORDER_DIR)/$$level.pins \
		|| { echo "$(PIN_ORDER_DIR)/$$level.pins differs from the floorplan's, see make pin-order"; exit 1; }; \
	done
	@echo "hand-off in $(1): $$(wc -l < $(1)/manifest.csv) lines of manifest"
endef

handoff: handoff-eca_slice handoff-eca_top
	$(call handoff_views,$(HANDOFF_DIR))

# the committed pin orders, copied from the floorplan stage's output
pin-order: $(LAYOUT_DIR)/eca_slice/plan.tcl $(LAYOUT_DIR)/eca_top/plan.tcl
	@mkdir -p $(PIN_ORDER_DIR)
	cp $(HANDOFF_DIR)/eca_slice.pins $(HANDOFF_DIR)/eca_top.pins $(PIN_ORDER_DIR)/
