# Low-power implementation: SRAM clock gates

LP_SRC ?= $(BUILD)/lp/src
LP_BENCH ?= $(BUILD)/lp/bench
LP_PATCH := lp/rtl.patch
LP_MODELS := lp/models/DHLx1_ASAP7_75t_R.sv lp/models/OR2x2_ASAP7_75t_R.sv
LP_DESIGN ?= designs/eue_top_lp.json
LP_LEVELS := eue_tile_lp eue_agg_lp eue_top_lp
LP_LISTS := eue_tile eue_agg eue_top
LP_WATCH := lp/tb/eue_gate_watch.sv lp/tb/eue_sram_gate_watch.sv lp/tb/eue_gate_watch_bind.sv
LP_WATCH_BAD ?= $(BUILD)/lp/watch_bad

# Each bad input of the gate watches: the RTL file, its edit and the expected message
LP_WATCH_CASES := gate_open gate_reset sram_open sram_shut sram_glitch
LP_WATCH_FILE_gate_open := eue_agg_input.sv
LP_WATCH_EDIT_gate_open := s/| (msg_ready == hold_next))/| 1'b1)/
LP_WATCH_SAYS_gate_open := gated clock pulsed at rest
LP_WATCH_FILE_gate_reset := eue_tile_requant.sv
LP_WATCH_EDIT_gate_reset := /u_layer1_gate (/,/gclk/s/(~rst_n)/(1'b0)/
LP_WATCH_SAYS_gate_reset := gated clock stopped in a core reset
LP_WATCH_FILE_sram_open := eue_sram_clock_gate.sv
LP_WATCH_EDIT_sram_open := s/~(enable | test_enable)/~1'b1/
LP_WATCH_SAYS_sram_open := SRAM clock fell without an enable
LP_WATCH_FILE_sram_shut := eue_sram_clock_gate.sv
LP_WATCH_EDIT_sram_shut := s/~(enable | test_enable)/~test_enable/
LP_WATCH_SAYS_sram_shut := SRAM clock did not fall for an enable
LP_WATCH_FILE_sram_glitch := eue_sram_clock_gate.sv
LP_WATCH_EDIT_sram_glitch := s/\.A (clk)/.A (clk \& idle)/
LP_WATCH_SAYS_sram_glitch := SRAM clock fell while clk was high
LP_WATCH_RUN := +test=reset_both

.PHONY: lp-src lp-designs lp-bench lp-function lp-watch-bad $(addprefix lp-watch-bad-,$(LP_WATCH_CASES))

# Copy the ECO revision's patched sources and patch them again. The file
# lists of the copy name its own files, and the bench list adds the models of
# the gate's cells, which the locked bench does not carry. The copy replaces
# the old one only when the two differ, as the ECO copy does.
lp-src: eco-src
	@echo "lp-src: ECO sources $(ECO_SRC) into $(LP_SRC)"
	rm -rf $(LP_SRC).new
	mkdir -p $(dir $(LP_SRC))
	cp -r $(ECO_SRC) $(LP_SRC).new
	patch -p1 -s --no-backup-if-mismatch -d $(LP_SRC).new < $(LP_PATCH)
	for list in $(LP_LISTS); do \
	  sed -i 's|^rtl/|$(LP_SRC)/rtl/|' $(LP_SRC).new/rtl/$$list.f || exit 1; \
	done
	awk -v rtl='$(LP_SRC)/rtl/eue_sram_clock_gate.sv' -v models='$(LP_MODELS)' ' \
	  { sub("^$(ECO_SRC)/", "$(LP_SRC)/"); print } \
	  /\/rtl\/eue_sram_256x64\.sv$$/ { print rtl } \
	  /\/ICGx1_ASAP7_75t_R\.sv$$/ { count = split(models, model, " "); for (i = 1; i <= count; i++) print model[i] }' \
	  $(ECO_SRC)/tb/bench.f > $(LP_SRC).new/tb/bench.f
	@for file in $(LP_SRC)/rtl/eue_sram_clock_gate.sv $(LP_MODELS); do \
	  grep -qx "$$file" $(LP_SRC).new/tb/bench.f || { echo "lp-src: $$file is missing from tb/bench.f"; exit 1; }; \
	done
	@if diff -r -q $(LP_SRC) $(LP_SRC).new > /dev/null 2>&1; then \
	  rm -rf $(LP_SRC).new; echo "lp-src: $(LP_SRC) is up to date"; \
	else \
	  rm -rf $(LP_SRC); mv $(LP_SRC).new $(LP_SRC); echo "lp-src: wrote $(LP_SRC)"; \
	fi

# Write the design descriptions again from the ECO revision's
lp-designs:
	$(PYTHON) lp/write_designs.py

# Every run of the low-power design description, ECO steps included, with the gate watches
lp-bench: lp-src
	mkdir -p $(LP_BENCH)
	$(VERILATOR) --binary --timing -Wno-fatal --top-module eue_tb -f $(LP_SRC)/tb/bench.f $(LP_WATCH) -I$(LP_SRC)/tb \
	  -Mdir $(LP_BENCH)/obj -j 4 > $(LP_BENCH)/build.log 2>&1 || { tail -n 20 $(LP_BENCH)/build.log; exit 1; }
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(LP_DESIGN) \
	  | sed 's|build/lp/src|$(LP_SRC)|g' > $(LP_BENCH)/runs.txt
	@status=0; index=0; while read -r run; do \
	  index=$$((index + 1)); \
	  $(LP_BENCH)/obj/Veue_tb $$run +period_ns=1.25 > $(LP_BENCH)/run$$index.log 2>&1; \
	  grep -E '^(FIGURE|BENCH)' $(LP_BENCH)/run$$index.log | sed "s|^|lp-bench: $${run%% +cases*}: |"; \
	  tail -n 5 $(LP_BENCH)/run$$index.log | grep -q '^BENCH PASS' || { echo "lp-bench: $$run failed"; status=1; }; \
	done < $(LP_BENCH)/runs.txt; exit $$status

# Design rules, testbench, coverage and mutants at every level
lp-function: lp-src
	for level in $(LP_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function_$$level || exit 1; \
	done

# Each gate watch must fail on its bad input. The bad copy takes the gate cell
# without the bench's watch, as the sign-off command's benches do, so that
# only the gate watches can fail the run.
lp-watch-bad: $(addprefix lp-watch-bad-,$(LP_WATCH_CASES))

$(addprefix lp-watch-bad-,$(LP_WATCH_CASES)): lp-watch-bad-%: lp-src
	@echo "lp-watch-bad: $*, $(LP_WATCH_FILE_$*) with $(LP_WATCH_EDIT_$*)"
	@rm -rf $(LP_WATCH_BAD)/$* && mkdir -p $(LP_WATCH_BAD)/$*
	@sed -e "$(LP_WATCH_EDIT_$*)" $(LP_SRC)/rtl/$(LP_WATCH_FILE_$*) > $(LP_WATCH_BAD)/$*/$(LP_WATCH_FILE_$*)
	@! cmp -s $(LP_SRC)/rtl/$(LP_WATCH_FILE_$*) $(LP_WATCH_BAD)/$*/$(LP_WATCH_FILE_$*) || \
	  { echo "lp-watch-bad: the edit of $* changed nothing"; exit 1; }
	@sed -e 's|^$(LP_SRC)/rtl/$(LP_WATCH_FILE_$*)$$|$(LP_WATCH_BAD)/$*/$(LP_WATCH_FILE_$*)|' \
	  -e 's|^.*/tb/models/ICGx1_ASAP7_75t_R\.sv$$|lp/tb/ICGx1_ASAP7_75t_R.sv|' \
	  $(LP_SRC)/tb/bench.f > $(LP_WATCH_BAD)/$*/bench.f
	@grep -qx '$(LP_WATCH_BAD)/$*/$(LP_WATCH_FILE_$*)' $(LP_WATCH_BAD)/$*/bench.f && grep -qx 'lp/tb/ICGx1_ASAP7_75t_R.sv' $(LP_WATCH_BAD)/$*/bench.f || \
	  { echo "lp-watch-bad: $(LP_WATCH_FILE_$*) or the gate cell is missing from tb/bench.f"; exit 1; }
	@$(VERILATOR) --binary --timing -Wno-fatal --top-module eue_tb -f $(LP_WATCH_BAD)/$*/bench.f $(LP_WATCH) -I$(LP_SRC)/tb \
	  -Mdir $(LP_WATCH_BAD)/$*/obj -j $(BENCH_JOBS) > $(LP_WATCH_BAD)/$*/build.log 2>&1 || { tail -n 20 $(LP_WATCH_BAD)/$*/build.log; exit 1; }
	@$(call expect_miss,$(LP_WATCH_BAD)/$*/obj/Veue_tb $(LP_WATCH_RUN) +period_ns=1.25,$(LP_WATCH_SAYS_$*))

# The gate watches fail on their bad copies in make own-checks-bad
BAD_CHECKS += lp-watch-bad
