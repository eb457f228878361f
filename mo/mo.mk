# Metal-only change of the spare-cell tile: feature select

MO_SRC ?= $(BUILD)/mo/src
MO_PATCHES ?= mo/rtl.patch mo/tb.patch mo/model.patch
MO_BENCH_FILES ?= mo/tb/*.svh
MO_MODEL_FILES ?= mo/model/*.py
MO_CASES ?= model/gen_mo_cases.py
MO_LISTS := eue_tile eue_top
MO_LEVELS := eue_tile_mo eue_top_mo
MO_CHANGE ?= $(BUILD)/mo/change

include tools/mo.mk

.PHONY: mo-src mo-function mo-change-cells

# Copy the spare-cell sources and patch the copy. Every listed patch must be
# there, since a copy without the bench's patch would run the revision-2
# bench on revision-3 RTL. The file lists and the bench list name the copy's
# own files. The copy replaces the old one only when the two differ, as the
# ECO copy does.
mo-src: sp-src
	@echo "mo-src: spare-cell sources $(SP_SRC) into $(MO_SRC)"
	rm -rf $(MO_SRC).new
	mkdir -p $(dir $(MO_SRC))
	cp -r $(SP_SRC) $(MO_SRC).new
	@for patch in $(MO_PATCHES); do \
	  test -f $$patch || { echo "mo-src: $$patch is missing"; exit 1; }; \
	done
	for patch in $(MO_PATCHES); do \
	  echo "mo-src: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(MO_SRC).new < $$patch || exit 1; \
	done
	$(if $(MO_BENCH_FILES),cp $(MO_BENCH_FILES) $(MO_SRC).new/tb/)
	$(if $(MO_MODEL_FILES),cp $(MO_MODEL_FILES) $(MO_SRC).new/model/)
	for list in $(MO_LISTS); do \
	  sed -i 's|^$(SP_SRC)/|$(MO_SRC)/|' $(MO_SRC).new/rtl/$$list.f || exit 1; \
	done
	sed -i 's|^$(SP_SRC)/|$(MO_SRC)/|' $(MO_SRC).new/tb/bench.f
	@if grep -q '^$(SP_SRC)/' $(addprefix $(MO_SRC).new/rtl/,$(addsuffix .f,$(MO_LISTS))) $(MO_SRC).new/tb/bench.f; then \
	  echo "mo-src: a file list still names $(SP_SRC)"; exit 1; \
	fi
	$(if $(MO_CASES),$(PYTHON) $(MO_SRC).new/$(MO_CASES) --out $(MO_SRC).new/tests/cases)
	@if diff -r -q $(MO_SRC) $(MO_SRC).new > /dev/null 2>&1; then \
	  rm -rf $(MO_SRC).new; echo "mo-src: $(MO_SRC) is up to date"; \
	else \
	  rm -rf $(MO_SRC); mv $(MO_SRC).new $(MO_SRC); echo "mo-src: wrote $(MO_SRC)"; \
	fi

# Design rules, testbench, coverage and mutants at the tile and the top
mo-function: mo-src
	for level in $(MO_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function_$$level || exit 1; \
	done

# List the cells that patch the spare-cell tile into the changed one, both
# synthesized onto the spare mix, and count them by kind
mo-change-cells: $(call spare_synth_dir,sp)/1_synth.v $(call spare_synth_dir,mo)/1_synth.v
	mkdir -p $(MO_CHANGE)
	$(PYTHON) scripts/eco_patch.py $^ $(MO_CHANGE)/change.tcl > $(MO_CHANGE)/change.log || { cat $(MO_CHANGE)/change.log; exit 1; }
	@grep -E 'new registers|patch point|cells copied' $(MO_CHANGE)/change.log
	@awk -v kinds='$(SPARE_MIX)' '/^set eco_cells/ { inside = 1; next } inside && /^}/ { inside = 0 } \
	  inside { gsub(/[{}]/, ""); sub(/_ASAP7_75t_R$$/, "", $$2); count[$$2]++; total++ } \
	  END { listed = split(kinds, kind, " "); shown = 0; \
	    for (position = 1; position <= listed; position++) if (count[kind[position]]) { \
	      printf "mo-change-cells: %-10s %3d\n", kind[position], count[kind[position]]; shown += count[kind[position]] } \
	    printf "mo-change-cells: total      %3d\n", total; \
	    if (!total) { print "mo-change-cells: no cell in the patch"; exit 1 } \
	    if (shown != total) { print "mo-change-cells: the patch holds cells outside the spare mix"; exit 1 } }' \
	  $(MO_CHANGE)/change.tcl

MO_BENCH ?= $(BUILD)/mo/bench
MO_DESIGN ?= designs/eue_top_mo.json
.PHONY: mo-model-test mo-bench mo-test

# The base and ECO models' self-tests, then the revision-3 model's own
mo-model-test: mo-src
	$(PYTHON) $(MO_SRC)/model/test_model.py --cases tests/cases
	$(PYTHON) $(MO_SRC)/model/test_eco_model.py --cases $(ECO_SRC)/tests/cases --base $(ECO_BASE)
	$(PYTHON) $(MO_SRC)/model/test_mo_model.py --cases $(MO_SRC)/tests/cases --eco $(ECO_SRC)

# Every run of the revision-3 design description, in the order it lists them
mo-bench: mo-src
	mkdir -p $(MO_BENCH)
	$(VERILATOR) --binary --timing -Wno-fatal --top-module eue_tb -f $(MO_SRC)/tb/bench.f -I$(MO_SRC)/tb \
	  -Mdir $(MO_BENCH)/obj -j 4 > $(MO_BENCH)/build.log 2>&1 || { tail -n 20 $(MO_BENCH)/build.log; exit 1; }
	@$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(MO_DESIGN) \
	  | sed 's|build/mo/src|$(MO_SRC)|g' > $(MO_BENCH)/runs.txt
	@status=0; index=0; while read -r run; do \
	  index=$$((index + 1)); \
	  $(MO_BENCH)/obj/Veue_tb $$run +period_ns=1.25 > $(MO_BENCH)/run$$index.log 2>&1; \
	  grep -E '^(FIGURE|BENCH)' $(MO_BENCH)/run$$index.log | sed "s|^|mo-bench: $${run%% +cases*}: |"; \
	  tail -n 5 $(MO_BENCH)/run$$index.log | grep -q '^BENCH PASS' || { echo "mo-bench: $$run failed"; status=1; }; \
	done < $(MO_BENCH)/runs.txt; exit $$status

mo-test: mo-model-test mo-bench

# Faults planted in copies of the revision-3 RTL: the select ignored by the
# compare, the select kept through a core reset, a wider slot decode and a
# read-back bit lost. The bench must fail on each.
.PHONY: mo-faults
mo-faults: mo-src
	VERILATOR=$(VERILATOR) mo/plant_faults.sh $(MO_SRC) $(BUILD)/mo/faults
