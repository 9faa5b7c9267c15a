# the whole sign-off from a clean checkout: both levels to GDS, the sign-off
# command at each level, flat timing and the project's own checks

SIGNOFF_JOBS ?= 7

# --record renews runs/signoff.csv from this run, for a release run whose
# figures are then committed
SIGNOFF_RECORD ?=
SIGNOFF_STATUS := build/signoff_status

# SIGNOFF_RELEASE=1 runs both levels under the release bars, which also
# plant each own check's fault (the [[fault]] entries), and shows the own
# checks that can't be planted so failing on this build
SIGNOFF_RELEASE ?=
ifneq ($(and $(SIGNOFF_RELEASE),$(SIGNOFF_RECORD)),)
$(error a release run compares its figures with runs/signoff.csv and can't renew it: record in a run of its own)
endif
SIGNOFF_OPTIONS = -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(if $(SIGNOFF_RELEASE),--release)
SIGNOFF_STEPS = eca_slice eca_top flat_timing checks $(if $(SIGNOFF_RELEASE),checks_fail)

.PHONY: signoff signoff-slice signoff-top signoff-flat signoff-checks signoff-checks-fail

# a failing level records its exit code and the run goes on, so that every
# level gets its figures; the summary at the end fails on any of them
define signoff_step
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/$(1)
	$(2); echo $$? > $(SIGNOFF_STATUS)/$(1)
endef

signoff-slice: slice-final
	$(call signoff_step,eca_slice,signoff run signoff/eca_slice.toml $(SIGNOFF_OPTIONS))

# the top's levels check reads the slice's run, so the slice goes first
signoff-top: signoff-slice top-final handoff
	$(call signoff_step,eca_top,signoff run signoff/eca_top.toml $(SIGNOFF_OPTIONS))

signoff-flat: signoff-top
	$(call signoff_step,flat_timing,$(MAKE) flat-timing)

signoff-checks: signoff-flat
	$(call signoff_step,checks,$(MAKE) -k checks)

signoff-checks-fail: signoff-checks
	$(if $(SIGNOFF_RELEASE),$(call signoff_step,checks_fail,$(MAKE) -k checks-fail-unplanted))

# every layout is built first, one stage at a time
SIGNOFF_BUILDS := slice-final top-final handoff

.PHONY: signoff-builds signoff-steps
signoff-builds:
	$(MAKE) $(SIGNOFF_BUILDS)

signoff-steps: signoff-checks-fail

signoff: signoff-builds
	-$(MAKE) signoff-steps
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		code=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo missing); \
		echo "signoff step $$step: exit $$code"; \
		[ "$$code" = 0 ] || failed=1; \
	done; \
	exit $$failed
