MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_JOBS ?= 2
MODEL_TIMEOUT ?= 900
MODELS := eca_messages eca_pipeline eca_pipeline_live1 eca_pipeline_live2
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-runs model-faults
.SECONDARY:

# the message model and the full pipeline model run side by side, on
# MODEL_JOBS times MODEL_THREADS threads
model:
	@$(MAKE) --no-print-directory -f formal/model.mk -j $(MODEL_JOBS) model-runs

model-runs: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: formal/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

# the liveness runs of the pipeline model: two packets and two stripes, with
# one slot or two, and no cover points, which need the larger run
LIVE_SIZES := -e 's/^  BUDGET: 3;/  BUDGET: 2;/' -e 's/^  STRIPE_COUNT: 3;/  STRIPE_COUNT: 2;/' \
  -e 's/^  CHECK_LIVENESS: 0;/  CHECK_LIVENESS: 1;/' -e '/cover "/d'
LIVE_SIZES_1 := $(LIVE_SIZES) -e 's/^  SLOT_COUNT: 2;/  SLOT_COUNT: 1;/'
LIVE_SIZES_2 := $(LIVE_SIZES)

$(MODEL_DIR)/eca_pipeline_live%.m: formal/murphi/eca_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed $(LIVE_SIZES_$*) $< > $@

# the age run of model-faults: four packets of two stripes at the start
# version or the next, so that a finish can wait behind a run of decisions
# and a first beat can wait in D1 across a close; no packet is cut short
AGE_SIZES := -e 's/^  BUDGET: 3;/  BUDGET: 4;/' -e 's/^  STRIPE_COUNT: 3;/  STRIPE_COUNT: 2;/' \
  -e 's/^  HOST_AHEAD: 5;/  HOST_AHEAD: 1;/' -e 's/^  FINISH_AGE: 2;/  FINISH_AGE: 1;/' -e 's/^  CUT: 1;/  CUT: 0;/' \
  -e '/cover "/d'

$(MODEL_DIR)/eca_pipeline_age.m: formal/murphi/eca_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed $(AGE_SIZES) $< > $@

$(MODEL_DIR)/eca_pipeline_age.log: MODEL_TIMEOUT = 1200

$(MODEL_DIR)/eca_pipeline_%.c: $(MODEL_DIR)/eca_pipeline_%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# a run that finds an error or a cover that was never hit exits non-zero
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E 'cover|states,' $@

# every fault run must fail; see doc/ordering_model.rst
MESSAGE_FAULTS := 1 3 4 5 6 7
PIPELINE_FAULTS := 2 3 4 5 7 9 10 11 12 13 14 15 16 17 19 20 21 22
PIPELINE_LIVE_FAULTS := 8 9 24 25
PIPELINE_AGE_FAULTS := 23

# the age run is checked without a fault first, since make model leaves it
# out for time
model-faults: $(MODEL_DIR)/eca_pipeline_live1.m $(MODEL_DIR)/eca_pipeline_age.log
	@mkdir -p $(MODEL_DIR)/faults
	@for run in "formal/murphi/eca_messages.m:$(MESSAGE_FAULTS)" \
	            "formal/murphi/eca_pipeline.m:$(PIPELINE_FAULTS)" \
	            "$(MODEL_DIR)/eca_pipeline_live1.m:$(PIPELINE_LIVE_FAULTS)" \
	            "$(MODEL_DIR)/eca_pipeline_age.m:$(PIPELINE_AGE_FAULTS)"; do \
	  source=$${run%%:*}; faults=$${run#*:}; model=$$(basename $$source .m); \
	  for fault in $$faults; do \
	    base=$(MODEL_DIR)/faults/$$model-$$fault; \
	    sed "s/^  FAULT: 0;/  FAULT: $$fault;/" $$source > $$base.m || exit 1; \
	    $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $$base.c $$base.m || exit 1; \
	    $(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $$base $$base.c -lpthread || exit 1; \
	    timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	      echo "$$model fault $$fault: not caught (exit $$status)"; exit 1; \
	    fi; \
	    echo "$$model fault $$fault: $$(awk '/violated/ { print; exit } /error trace for/ { found = 1; next } found && NF { print; exit }' $$base.log)"; \
	  done; \
	done
