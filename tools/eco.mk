# Synthesis of the ECO tile

ECO_SYNTH_DIR = $(BUILD)/eue_tile_eco
ECO_SYNTH_LIST = $(ECO_SYNTH_DIR)/eue_tile.f
ECO_SYNTH_SDC := $(GRADE_SDC) constraints/eue_tile_func.sdc

# Synthesize the patched RTL copy with the base's script and settings, when
# the hash of its inputs differs from the one stored beside the netlist
$(ECO_SYNTH_DIR)/1_synth.v: eco-src FORCE
	@mkdir -p $(ECO_SYNTH_DIR)
	@sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/eue_tile.f > $(ECO_SYNTH_LIST)
	@GATESYN=$(GATESYN) FLOW_HOME=$(FLOW_HOME) SYNTH_THREADS=$(THREADS) SYNTH_VT="$(SYNTH_VT)" \
	  SYNTH_VT_LEF="$(SYNTH_VT_LEF)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_BOXES= SYNTH_EXTRA_LIBS= \
	  SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_SDC="$(ECO_SYNTH_SDC)" SYNTH_FILE_LIST=$(ECO_SYNTH_LIST) tools/synth.sh eue_tile

.PHONY: synth-eue_tile_eco
synth-eue_tile_eco: $(ECO_SYNTH_DIR)/1_synth.v
