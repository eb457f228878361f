# Synthesis of the ECO tile

ECO_SYNTH_DIR = $(BUILD)/eue_tile_eco
ECO_SYNTH_LIST = $(ECO_SYNTH_DIR)/eue_tile.f
ECO_SYNTH_SDC := constraints/eue_tile_func.sdc

# Synthesize the patched RTL copy with the base's script and settings, when
# the hash of its inputs differs from the one stored beside the netlist
$(ECO_SYNTH_DIR)/1_synth.v: eco-src FORCE
	@set -o pipefail; mkdir -p $(ECO_SYNTH_DIR); \
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/eue_tile.f > $(ECO_SYNTH_LIST); \
	stamp=$$( { $(GATESYN) --version; echo "$(SYNTH_VT) $(SYNTH_EFFORT)"; \
	  sha256sum tools/synth.tcl $(ECO_SYNTH_SDC) $$(cat $(ECO_SYNTH_LIST)) | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $@ ] && [ "$$stamp" = "$$(cat $(ECO_SYNTH_DIR)/1_synth.stamp 2>/dev/null)" ]; then \
	  echo "synth: eue_tile_eco is up to date"; \
	else \
	  rm -f $(ECO_SYNTH_DIR)/1_synth.stamp; \
	  echo "synth: eue_tile_eco from $(ECO_SYNTH_LIST)"; \
	  SYNTH_THREADS=$(THREADS) SYNTH_VT="$(SYNTH_VT)" SYNTH_VT_LEF="$(SYNTH_VT_LEF)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SYNTH_EXTRA_LIBS= FLOW_HOME=$(FLOW_HOME) \
	    $(GATESYN) tools/synth.tcl eue_tile $(ECO_SYNTH_LIST) $(ECO_SYNTH_SDC) $(ECO_SYNTH_DIR) 2>&1 \
	    | tee $(ECO_SYNTH_DIR)/1_synth.log || { echo "synth: eue_tile_eco failed, see $(ECO_SYNTH_DIR)/1_synth.log"; exit 1; }; \
	  cp $(ECO_SYNTH_SDC) $(ECO_SYNTH_DIR)/1_synth.sdc; \
	  awk -f tools/vt_mix.awk $(ECO_SYNTH_DIR)/synth_cells.txt | tee $(ECO_SYNTH_DIR)/synth_vt.txt || exit 1; \
	  echo $$stamp > $(ECO_SYNTH_DIR)/1_synth.stamp; \
	fi

.PHONY: synth-eue_tile_eco
synth-eue_tile_eco: $(ECO_SYNTH_DIR)/1_synth.v
