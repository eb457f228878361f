# Testbench in Verilator, with the clock-gate and SRAM watches

VERILATOR ?= verilator
BENCH_JOBS ?= 4
BENCH_BUILD ?= $(CHECK_BUILD)/bench
BENCH_WATCH_RUNS := workload backpressure counts saturation apb_errors reset_core reset_apb reset_both \
  scan_start ordering iterations random

# Each bad input: case folder, the RTL file it replaces, and the expected message
BENCH_BAD_CASES := bad_clock_gate bad_gate_reset bad_sram_enable
BENCH_BAD_FILE_bad_clock_gate := eue_agg_readout.sv
BENCH_BAD_FILE_bad_gate_reset := eue_clock_gate.sv
BENCH_BAD_FILE_bad_sram_enable := eue_sram_256x64.sv
BENCH_BAD_SAYS_bad_clock_gate := gated clock toggled while the block was at rest
BENCH_BAD_SAYS_bad_gate_reset := clock gate closed while the core reset was held
BENCH_BAD_SAYS_bad_sram_enable := SRAM enables: SRAMs of kind 1 enabled
BENCH_BAD_RUN := reset_both

.PHONY: bench-watch bench-watch-bad $(addprefix bench-watch-,$(BENCH_BAD_CASES))

# Build the bench from its file list and run every test
bench-watch:
	@mkdir -p $(BENCH_BUILD)
	@echo "bench-watch: building from tb/bench.f"
	@$(VERILATOR) --binary --timing -Wno-fatal --top-module eue_tb -f tb/bench.f -Mdir $(BENCH_BUILD)/obj -j $(BENCH_JOBS) \
	  > $(BENCH_BUILD)/build.log 2>&1 || { tail -n 20 $(BENCH_BUILD)/build.log; exit 1; }
	@failed=""; \
	for run in $(BENCH_WATCH_RUNS); do \
	  $(BENCH_BUILD)/obj/Veue_tb +test=$$run +period_ns=1.25 > $(BENCH_BUILD)/$$run.log 2>&1; \
	  grep -E '^(FIGURE|BENCH)' $(BENCH_BUILD)/$$run.log | sed "s/^/bench-watch: test=$$run: /"; \
	  tail -n 5 $(BENCH_BUILD)/$$run.log | grep -q '^BENCH PASS' || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-watch: failed runs:$$failed"; exit 1; fi; \
	echo "bench-watch: every run passed"

# Each watch must fail on its bad input
bench-watch-bad: $(addprefix bench-watch-,$(BENCH_BAD_CASES))

$(addprefix bench-watch-,$(BENCH_BAD_CASES)): bench-watch-%:
	@mkdir -p $(BENCH_BUILD)/$*
	@echo "bench-watch: building with tests/cases/$*/$(BENCH_BAD_FILE_$*)"
	@sed 's#^rtl/$(BENCH_BAD_FILE_$*)$$#tests/cases/$*/$(BENCH_BAD_FILE_$*)#' tb/bench.f > $(BENCH_BUILD)/$*/bench.f
	@grep -q '^tests/cases/$*/' $(BENCH_BUILD)/$*/bench.f || { echo "bench-watch: $(BENCH_BAD_FILE_$*) is not in tb/bench.f"; exit 1; }
	@$(VERILATOR) --binary --timing -Wno-fatal --top-module eue_tb -f $(BENCH_BUILD)/$*/bench.f -Mdir $(BENCH_BUILD)/$*/obj -j $(BENCH_JOBS) \
	  > $(BENCH_BUILD)/$*/build.log 2>&1 || { tail -n 20 $(BENCH_BUILD)/$*/build.log; exit 1; }
	@$(call expect_miss,$(BENCH_BUILD)/$*/obj/Veue_tb +test=$(BENCH_BAD_RUN) +period_ns=1.25,$(BENCH_BAD_SAYS_$*))
