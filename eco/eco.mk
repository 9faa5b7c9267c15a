# release 1.2 as an ECO: the frozen rtl/ and tb/ copied and patched

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_INPUTS := $(shell find rtl tb -type f)
ECO_PATCH := patch -p1 --forward --fuzz=0 --no-backup-if-mismatch --quiet

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/rtl/eca_completion.sv

# A hunk that does not apply fails the target and leaves no copy behind,
# so a later run starts again from rtl/ and tb/.
$(ECO_SRC)/rtl/eca_completion.sv: $(ECO_INPUTS) $(ECO_PATCHES) FORCE
	@$(call stage_current,$(ECO_PATCH) $(ECO_PATCHES),$(ECO_SRC)/tb/eca_tb.sv) || { \
		rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ \
		&& $(foreach file,$(ECO_PATCHES),echo "patch $(file)" && $(ECO_PATCH) -d $(ECO_SRC) < $(file) &&) \
		$(call stage_record,$(ECO_PATCH) $(ECO_PATCHES)) || { rm -rf $(ECO_SRC); exit 1; }; }

# synthesis of the patched top by the release's recipe, the file list taken
# from its own design description
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SLICE_LIB := $(SLICE_LIB)

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_DIR)/eca_top/synth.v

$(ECO_SYNTH_DIR)/eca_top/synth.v: private SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/eca_top/synth.v: private design_list = $(shell python3 -c 'import json, sys; \
	print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' designs/$(1)_eco.json $(2))
$(ECO_SYNTH_DIR)/eca_top/synth.v: designs/eca_top_eco.json $(ECO_SRC)/rtl/eca_completion.sv \
		constraints/eca_top.sdc tools/synth.tcl scripts/synth_counts.py $(ECO_SLICE_LIB)
	$(call synth,eca_top,eca_slice,$(ECO_SLICE_LIB),$(TOP_UNITS))
