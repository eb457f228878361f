# Spare-cell revision of the ECO revision

SP_SRC ?= $(BUILD)/sp/src
SP_PATCH := sp/rtl.patch
SP_MODELS := sp/models/TIEHIx1_ASAP7_75t_R.sv sp/models/TIELOx1_ASAP7_75t_R.sv
SP_LISTS := eue_tile eue_top
SP_LEVELS := eue_tile_sp eue_agg_sp eue_top_sp

.PHONY: sp-src sp-designs sp-function

# Copy the ECO revision's patched sources and give each tile's CAPS revision
# its own tie cells. The bench list adds the tie cells' models, which the
# locked bench does not carry. The copy replaces the old one only when the
# two differ, as the ECO copy does.
sp-src: eco-src
	@echo "sp-src: ECO sources $(ECO_SRC) into $(SP_SRC)"
	rm -rf $(SP_SRC).new
	mkdir -p $(dir $(SP_SRC))
	cp -r $(ECO_SRC) $(SP_SRC).new
	patch -p1 -s --no-backup-if-mismatch -d $(SP_SRC).new < $(SP_PATCH)
	for list in $(SP_LISTS); do \
	  sed -i 's|^rtl/|$(SP_SRC)/rtl/|' $(SP_SRC).new/rtl/$$list.f || exit 1; \
	done
	awk -v rtl='$(SP_SRC)/rtl/eue_revision_ties.sv' -v models='$(SP_MODELS)' ' \
	  { sub("^$(ECO_SRC)/", "$(SP_SRC)/"); print } \
	  /\/rtl\/eue_tile_writeback\.sv$$/ { print rtl } \
	  /\/ICGx1_ASAP7_75t_R\.sv$$/ { count = split(models, model, " "); for (i = 1; i <= count; i++) print model[i] }' \
	  $(ECO_SRC)/tb/bench.f > $(SP_SRC).new/tb/bench.f
	@for file in $(SP_SRC)/rtl/eue_revision_ties.sv $(SP_MODELS); do \
	  grep -qx "$$file" $(SP_SRC).new/tb/bench.f || { echo "sp-src: $$file is missing from tb/bench.f"; exit 1; }; \
	done
	@if diff -r -q $(SP_SRC) $(SP_SRC).new > /dev/null 2>&1; then \
	  rm -rf $(SP_SRC).new; echo "sp-src: $(SP_SRC) is up to date"; \
	else \
	  rm -rf $(SP_SRC); mv $(SP_SRC).new $(SP_SRC); echo "sp-src: wrote $(SP_SRC)"; \
	fi

# Write the design descriptions again from the ECO revision's
sp-designs:
	$(PYTHON) sp/write_designs.py

# Design rules, testbench, coverage and mutants at every level
sp-function: sp-src
	for level in $(SP_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function_$$level || exit 1; \
	done

# The ECO revision's tile sources, which the placed spare-cell tile is proved against
$(BUILD)/sp/eco_tile.f: eco-src
	mkdir -p $(dir $@)
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/eue_tile.f > $@
