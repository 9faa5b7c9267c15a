# checks of every landing, run by .ci/run through 'make ci'

SIGNOFF_CI_GROUPS ?= lock,design,bench,mutants,coverage
SIGNOFF_CI_GROUPS_SLICE ?= $(SIGNOFF_CI_GROUPS)
SIGNOFF_CI_DIR := build/signoff_ci

.PHONY: ci-signoff-slice ci-signoff-top ci-equiv ci-early-slice ci-early-top ci-equiv-top ci-probes

# function checks of both levels
ci-signoff-slice:
	signoff run signoff/eca_slice.toml --only $(SIGNOFF_CI_GROUPS_SLICE) --out $(SIGNOFF_CI_DIR)/eca_slice

ci-signoff-top:
	signoff run signoff/eca_top.toml --only $(SIGNOFF_CI_GROUPS) --out $(SIGNOFF_CI_DIR)/eca_top

# the placed slice against the RTL, scan held off
ci-equiv: slice-check
	$(MAKE) equiv-slice-placed PLACED_NETLIST=$(LAYOUT_DIR)/eca_slice/eca_slice.placed.v

# constraints and taps before routing: the placed slice, the synthesized top
ci-early-slice: slice-check
	signoff run signoff/eca_slice.toml --early $(LAYOUT_DIR)/eca_slice/6_detail_place.def \
		--out $(SIGNOFF_CI_DIR)/eca_slice.early

ci-early-top: $(SYNTH_DIR)/eca_top/synth.v
	signoff run signoff/eca_top.toml --early $(SYNTH_DIR)/eca_top/synth.v \
		--out $(SIGNOFF_CI_DIR)/eca_top.early

# the top against its RTL, whole and unit by unit
ci-equiv-top: $(SYNTH_DIR)/eca_top/synth.v
	$(MAKE) equiv-top equiv-top-units

# the fold pass's wait, measured by wrapper benches that look inside the slices
ci-probes:
	bash scripts/run_probes.sh

CI_TARGETS += ci-signoff-slice ci-signoff-top ci-equiv ci-early-slice ci-early-top ci-equiv-top ci-probes
CI_TARGETS += xcheck
