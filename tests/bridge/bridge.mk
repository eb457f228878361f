# Unit testbench of the register crossing's core side

BRIDGE_TB_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BRIDGE_TB_BUILD ?= build/tests/bridge
BRIDGE_TB_SEEDS ?= 1 2 3 4
BRIDGE_TB_FILES := $(shell cat $(BRIDGE_TB_DIR)/files.f)

# The bad input: the bridge without its clear of request_seen at the end of a
# cut-off access, made from the RTL at build time
BRIDGE_BAD_LINE := request_seen <= 1'b0;
BRIDGE_BAD_SAYS := the request raised again: no access within

.PHONY: test-bridge test-bridge-bad

# Build the bench from a file list and run every seed; $(1) is the build folder
define bridge_run
	@mkdir -p $(1)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module eue_top_bridge_tb \
	  -f $(1)/files.f -Mdir $(1)/obj -j 2 > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
	@for seed in $(BRIDGE_TB_SEEDS); do \
	  $(1)/obj/Veue_top_bridge_tb +seed=$$seed +period_ns=1.25 > $(1)/seed$$seed.log 2>&1 || true; \
	done
endef

test-bridge: $(BRIDGE_TB_FILES) $(BRIDGE_TB_DIR)/files.f
	@mkdir -p $(BRIDGE_TB_BUILD)/good
	@cp $(BRIDGE_TB_DIR)/files.f $(BRIDGE_TB_BUILD)/good/files.f
	$(call bridge_run,$(BRIDGE_TB_BUILD)/good)
	@status=0; \
	for seed in $(BRIDGE_TB_SEEDS); do \
	  log=$(BRIDGE_TB_BUILD)/good/seed$$seed.log; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  echo "test-bridge: seed $$seed: $${result:-no result, see $$log}"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "test-bridge: FAILED, logs in $(BRIDGE_TB_BUILD)/good"; exit 1; fi; \
	echo "test-bridge: all seeds passed"

# Every seed must fail on the bad input, with the expected message
test-bridge-bad: $(BRIDGE_TB_FILES) $(BRIDGE_TB_DIR)/files.f
	@mkdir -p $(BRIDGE_TB_BUILD)/bad
	@awk -v line="$(BRIDGE_BAD_LINE)" 'BEGIN { state = 0 } \
	  /^        BUSY: begin/ { state = 1 } /^        ACKNOWLEDGE: begin/ { state = 0 } \
	  state == 1 && index($$0, line) { removed++; next } { print } \
	  END { if (removed != 1) { print "test-bridge-bad: found " removed + 0 " clears in BUSY, expected 1" > "/dev/stderr"; exit 1 } }' \
	  rtl/eue_top_bridge.sv > $(BRIDGE_TB_BUILD)/bad/eue_top_bridge.sv
	@sed 's#^rtl/eue_top_bridge.sv$$#$(BRIDGE_TB_BUILD)/bad/eue_top_bridge.sv#' $(BRIDGE_TB_DIR)/files.f > $(BRIDGE_TB_BUILD)/bad/files.f
	@grep -q '^$(BRIDGE_TB_BUILD)/bad/eue_top_bridge.sv$$' $(BRIDGE_TB_BUILD)/bad/files.f \
	  || { echo "test-bridge-bad: rtl/eue_top_bridge.sv is not in files.f"; exit 1; }
	$(call bridge_run,$(BRIDGE_TB_BUILD)/bad)
	@status=0; \
	for seed in $(BRIDGE_TB_SEEDS); do \
	  log=$(BRIDGE_TB_BUILD)/bad/seed$$seed.log; \
	  if grep -q '^BENCH FAIL.*$(BRIDGE_BAD_SAYS)' $$log && ! grep -q '^BENCH PASS' $$log; then \
	    echo "test-bridge-bad: seed $$seed failed as expected: $$(grep -m1 '^BENCH FAIL' $$log)"; \
	  else \
	    echo "test-bridge-bad: seed $$seed did not fail with '$(BRIDGE_BAD_SAYS)', see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
