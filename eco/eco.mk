# Functional ECO: pruning threshold

ECO_BASE ?= .
ECO_SRC ?= $(BUILD)/eco/src
ECO_BENCH ?= $(BUILD)/eco/bench
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_DESIGN ?= designs/eue_top_eco.json
ECO_LEVELS := eue_tile_eco eue_top_eco
VERILATOR ?= verilator

.PHONY: eco-src eco-designs eco-model-test eco-bench eco-function eco-test

# Copy the frozen sources, patch the copy and write its cases. The copy is
# built beside the old one and replaces it only when they differ, so that a
# run reading the old copy is not disturbed for nothing.
eco-src:
	@echo "eco-src: base sources into $(ECO_SRC)"
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new/tests
	cp -r $(ECO_BASE)/rtl $(ECO_BASE)/tb $(ECO_BASE)/model $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || exit 1; \
	done
	cp eco/tb/*.svh $(ECO_SRC).new/tb/
	cp eco/model/*.py $(ECO_SRC).new/model/
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' -e 's|^tb/|$(ECO_SRC)/tb/|' $(ECO_BASE)/tb/bench.f > $(ECO_SRC).new/tb/bench.f
	$(PYTHON) $(ECO_SRC).new/model/gen_eco_cases.py --out $(ECO_SRC).new/tests/cases
	@if diff -r -q $(ECO_SRC) $(ECO_SRC).new > /dev/null 2>&1; then \
	  rm -rf $(ECO_SRC).new; echo "eco-src: $(ECO_SRC) is up to date"; \
	else \
	  rm -rf $(ECO_SRC); mv $(ECO_SRC).new $(ECO_SRC); echo "eco-src: wrote $(ECO_SRC)"; \
	fi

# Write the ECO design descriptions again from the base ones
eco-designs:
	$(PYTHON) eco/write_designs.py

# The base model's self-test on the base cases, then the ECO model's own
eco-model-test: eco-src
	$(PYTHON) $(ECO_SRC)/model/test_model.py --cases $(ECO_BASE)/tests/cases
	$(PYTHON) $(ECO_SRC)/model/test_eco_model.py --cases $(ECO_SRC)/tests/cases --base $(ECO_BASE)

# Every run of the ECO design description, in the order it lists them
eco-bench: eco-src
	mkdir -p $(ECO_BENCH)
	$(VERILATOR) --binary --timing -Wno-fatal --top-module eue_tb -f $(ECO_SRC)/tb/bench.f -I$(ECO_SRC)/tb \
	  -Mdir $(ECO_BENCH)/obj -j 4 > $(ECO_BENCH)/build.log 2>&1 || { tail -n 20 $(ECO_BENCH)/build.log; exit 1; }
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(ECO_DESIGN) \
	  | sed 's|build/eco/src|$(ECO_SRC)|g' > $(ECO_BENCH)/runs.txt
	@status=0; index=0; while read -r run; do \
	  index=$$((index + 1)); \
	  $(ECO_BENCH)/obj/Veue_tb $$run +period_ns=1.25 > $(ECO_BENCH)/run$$index.log 2>&1; \
	  grep -E '^(FIGURE|BENCH)' $(ECO_BENCH)/run$$index.log | sed "s|^|eco-bench: $${run%% +cases*}: |"; \
	  tail -n 5 $(ECO_BENCH)/run$$index.log | grep -q '^BENCH PASS' || { echo "eco-bench: $$run failed"; status=1; }; \
	done < $(ECO_BENCH)/runs.txt; exit $$status

# Design rules, testbench, coverage and mutants of the ECO RTL at the tile and the top
eco-function: eco-src
	for level in $(ECO_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function_$$level || exit 1; \
	done

eco-test: eco-model-test eco-bench
