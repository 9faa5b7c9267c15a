# the whole sign-off from a clean checkout: both levels to GDS, the sign-off
# command at each level, flat timing and the project's own checks

SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-slice signoff-top

signoff-slice: slice-final
	signoff run signoff/eca_slice.toml -j $(SIGNOFF_JOBS)

# the top's levels check reads the slice's run, so the slice goes first
signoff-top: signoff-slice top-final handoff
	signoff run signoff/eca_top.toml -j $(SIGNOFF_JOBS)

signoff: signoff-top flat-timing
	$(MAKE) checks
