# Aggregator unit testbench

AGG_TB_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
AGG_TB_BUILD ?= build/tests/agg
AGG_TB_SEEDS ?= 1 2 3 4
AGG_TB_THREADS ?= 4
AGG_TB_FILES := $(shell cat $(AGG_TB_DIR)/files.f)

.PHONY: test-agg

# Build the bench once for every seed
$(AGG_TB_BUILD)/Veue_agg_tb: $(AGG_TB_DIR)/files.f $(AGG_TB_FILES)
	@mkdir -p $(AGG_TB_BUILD)
	@echo "test-agg: building the aggregator unit testbench"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module eue_agg_tb \
	  -f $(AGG_TB_DIR)/files.f -Mdir $(AGG_TB_BUILD) -j $(AGG_TB_THREADS) > $(AGG_TB_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(AGG_TB_BUILD)/build.log; exit 1; }

# Run every seed, and fail unless each one ends with BENCH PASS
test-agg: $(AGG_TB_BUILD)/Veue_agg_tb
	@status=0; \
	for seed in $(AGG_TB_SEEDS); do \
	  log=$(AGG_TB_BUILD)/seed$$seed.log; \
	  $(AGG_TB_BUILD)/Veue_agg_tb +seed=$$seed > $$log 2>&1; code=$$?; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  echo "test-agg: seed $$seed: $${result:-no result, see $$log}"; \
	  if [ $$code -ne 0 ] || [ "$$result" != "BENCH PASS" ]; then status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "test-agg: FAILED, logs in $(AGG_TB_BUILD)"; exit 1; fi
	@echo "test-agg: all seeds passed"
