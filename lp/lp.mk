# Low-power implementation: SRAM clock gates

LP_SRC ?= $(BUILD)/lp/src
LP_BENCH ?= $(BUILD)/lp/bench
LP_PATCH := lp/rtl.patch
LP_MODELS := lp/models/DHLx1_ASAP7_75t_R.sv lp/models/OR2x2_ASAP7_75t_R.sv
LP_DESIGN ?= designs/eue_top_lp.json
LP_LEVELS := eue_tile_lp eue_agg_lp eue_top_lp
LP_LISTS := eue_tile eue_agg eue_top

.PHONY: lp-src lp-designs lp-bench lp-function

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

# Every run of the low-power design description, ECO steps included
lp-bench: lp-src
	mkdir -p $(LP_BENCH)
	$(VERILATOR) --binary --timing -Wno-fatal --top-module eue_tb -f $(LP_SRC)/tb/bench.f -I$(LP_SRC)/tb \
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
