# the whole sign-off from a clean checkout: both levels to GDS, the sign-off
# command at each level, flat timing and the project's own checks

SIGNOFF_JOBS ?= 8

# --record renews runs/signoff.csv from this run, for a release run whose
# figures are then committed
SIGNOFF_RECORD ?=
SIGNOFF_STATUS := build/signoff_status

.PHONY: signoff signoff-slice signoff-top signoff-flat signoff-checks

# a failing level records its exit code and the run goes on, so that every
# level gets its figures; the summary at the end fails on any of them
define signoff_step
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/$(1)
	$(2); echo $$? > $(SIGNOFF_STATUS)/$(1)
endef

signoff-slice: slice-final
	$(call signoff_step,eca_slice,signoff run signoff/eca_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD))

# the top's levels check reads the slice's run, so the slice goes first
signoff-top: signoff-slice top-final handoff
	$(call signoff_step,eca_top,signoff run signoff/eca_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD))

signoff-flat: signoff-top
	$(call signoff_step,flat_timing,$(MAKE) flat-timing)

signoff-checks: signoff-flat
	$(call signoff_step,checks,$(MAKE) -k checks)

signoff: signoff-checks
	@failed=0; \
	for step in eca_slice eca_top flat_timing checks; do \
		code=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo missing); \
		echo "signoff step $$step: exit $$code"; \
		[ "$$code" = 0 ] || failed=1; \
	done; \
	exit $$failed
