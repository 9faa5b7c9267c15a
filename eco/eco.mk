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
