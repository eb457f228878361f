# Murphi models of the aggregator

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_NAMES := link pipeline

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)
	@echo "model: all models passed"

# Generate, compile and run one verifier. It exits non-zero on an error, a
# failed invariant or liveness property, or a deadlock.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_DIR)/%.m
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating the verifier for $*"
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: checking $*"
	@$(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	  tail -n 4 $(MODEL_BUILD)/$*.log; \
	  if [ $$status -ne 0 ]; then \
	    grep -A 3 "error trace for the error" $(MODEL_BUILD)/$*.log | head -n 4; \
	    echo "model: $* FAILED, full trace in $(MODEL_BUILD)/$*.log"; \
	    exit 1; \
	  fi
	@echo "model: $* passed"
