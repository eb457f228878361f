# Synthesis of the changed tile for the metal-only layout

# The change is copied onto spares, so its netlist takes only the kinds that
# the spare clusters hold. AO22 is barred as well: the clusters by the
# write-back stage and the configuration registers hold six of them against
# 62 AOI22 and OAI22, which make the same selections.
MO_LAYOUT_CELLS := $(filter-out AO22x1_ASAP7_75t_R,$(SPARE_SYNTH_CELLS))
MO_LAYOUT_SYNTH ?= build/mo/layout_synth

.PHONY: synth-mo-layout

# Synthesize when the hash of the RTL, the constraints, the cells, the script
# and the tool version differs from the one beside the netlist
$(MO_LAYOUT_SYNTH)/1_synth.v: mo-src FORCE
	@mkdir -p $(MO_LAYOUT_SYNTH)
	@stamp=$$( { $(GATESYN) --version; echo "$(MO_LAYOUT_CELLS) $(SYNTH_EFFORT)"; \
	  sha256sum tools/synth_spares.tcl $(MO_SRC)/rtl/eue_tile.f $$(cat $(MO_SRC)/rtl/eue_tile.f) \
	    $(GRADE_SDC) constraints/eue_tile_func.sdc; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $@ ] && [ "$$stamp" = "$$(cat $(MO_LAYOUT_SYNTH)/1_synth.stamp 2>/dev/null)" ]; then \
	  echo "synth-mo-layout: $@ is up to date"; \
	else \
	  rm -f $(MO_LAYOUT_SYNTH)/1_synth.stamp; \
	  echo "synth-mo-layout: eue_tile from $(MO_SRC)/rtl/eue_tile.f into $(MO_LAYOUT_SYNTH)"; \
	  cat $(GRADE_SDC) constraints/eue_tile_func.sdc > $(MO_LAYOUT_SYNTH)/1_synth.sdc; \
	  SPARE_CELLS="$(MO_LAYOUT_CELLS)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) FLOW_HOME=$(FLOW_HOME) \
	    $(GATESYN) tools/synth_spares.tcl eue_tile $(MO_SRC)/rtl/eue_tile.f $(MO_LAYOUT_SYNTH)/1_synth.sdc \
	    $(MO_LAYOUT_SYNTH) > $(MO_LAYOUT_SYNTH)/1_synth.log 2>&1 || \
	    { tail -n 20 $(MO_LAYOUT_SYNTH)/1_synth.log; echo "synth-mo-layout: synthesis failed"; exit 1; }; \
	  ! grep -q 'SDC-002' $(MO_LAYOUT_SYNTH)/1_synth.log || \
	    { echo "synth-mo-layout: constraints read with errors, see $(MO_LAYOUT_SYNTH)/1_synth.log"; exit 1; }; \
	  echo $$stamp > $(MO_LAYOUT_SYNTH)/1_synth.stamp; \
	  sed -n '/ cells$$/,/^$$/p' $(MO_LAYOUT_SYNTH)/synth_cells.txt; \
	fi

synth-mo-layout: $(MO_LAYOUT_SYNTH)/1_synth.v
