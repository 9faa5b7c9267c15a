MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS := eca_messages eca_pipeline
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-faults
.SECONDARY:

model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: formal/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# a run that finds an error or a cover that was never hit exits non-zero
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep -E 'cover|states,' $@

# every fault run must fail; see doc/ordering_model.rst
MESSAGE_FAULTS := 1 3 4
PIPELINE_FAULTS := 2 3 4 5

model-faults:
	@mkdir -p $(MODEL_DIR)/faults
	@for model in eca_messages eca_pipeline; do \
	  if [ $$model = eca_messages ]; then faults="$(MESSAGE_FAULTS)"; else faults="$(PIPELINE_FAULTS)"; fi; \
	  for fault in $$faults; do \
	    base=$(MODEL_DIR)/faults/$$model-$$fault; \
	    sed "s/^  FAULT: 0;/  FAULT: $$fault;/" formal/murphi/$$model.m > $$base.m || exit 1; \
	    $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $$base.c $$base.m || exit 1; \
	    $(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $$base $$base.c -lpthread || exit 1; \
	    timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	      echo "$$model fault $$fault: not caught (exit $$status)"; exit 1; \
	    fi; \
	    echo "$$model fault $$fault: $$(awk '/violated/ { print; exit } /error trace for/ { found = 1; next } found && NF { print; exit }' $$base.log)"; \
	  done; \
	done
