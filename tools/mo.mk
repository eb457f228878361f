# Synthesis of the tile onto the spare-cell mix

SPARE_MIX := INVx1 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI22x1 OAI22x1 AO22x1 XOR2x1 DFFHQNx1 TIEHIx1 TIELOx1
SPARE_SYNTH_CELLS := $(addsuffix _ASAP7_75t_R,$(SPARE_MIX))
SPARE_SYNTH_REVISIONS := sp mo
SPARE_SYNTH_LIST_sp = $(SP_SRC)/rtl/eue_tile.f
SPARE_SYNTH_LIST_mo = $(MO_SRC)/rtl/eue_tile.f
spare_synth_dir = $(BUILD)/mo/spare_synth_$(1)

.PHONY: $(addprefix synth-spares-,$(SPARE_SYNTH_REVISIONS))

# Synthesize the spare-cell tile (sp) or the changed tile (mo) with every
# other cell barred, so that the change can be counted in the cells that the
# spares offer. Scan flops stay barred as in the level's own synthesis,
# because the scan multiplexer of a spare flop serves its chain, and a load
# enable must come from spare gates.
define spare_synth
$(call spare_synth_dir,$(1))/1_synth.v: $(1)-src FORCE
	@mkdir -p $(call spare_synth_dir,$(1))
	@cat $(GRADE_SDC) constraints/eue_tile_func.sdc > $(call spare_synth_dir,$(1))/1_synth.sdc
	@echo "synth-spares: eue_tile from $$(SPARE_SYNTH_LIST_$(1)) into $(call spare_synth_dir,$(1))"
	@SPARE_CELLS="$(SPARE_SYNTH_CELLS)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) FLOW_HOME=$(FLOW_HOME) \
	  $(GATESYN) tools/synth_spares.tcl eue_tile $$(SPARE_SYNTH_LIST_$(1)) $(call spare_synth_dir,$(1))/1_synth.sdc \
	  $(call spare_synth_dir,$(1)) > $(call spare_synth_dir,$(1))/1_synth.log 2>&1 || \
	  { tail -n 20 $(call spare_synth_dir,$(1))/1_synth.log; echo "synth-spares: $(1) failed"; exit 1; }
	@! grep -q 'SDC-002' $(call spare_synth_dir,$(1))/1_synth.log || \
	  { echo "synth-spares: constraints read with errors, see $(call spare_synth_dir,$(1))/1_synth.log"; exit 1; }
	@sed -n '/ cells$$$$/,/^$$$$/p' $(call spare_synth_dir,$(1))/synth_cells.txt

synth-spares-$(1): $(call spare_synth_dir,$(1))/1_synth.v
endef
$(foreach revision,$(SPARE_SYNTH_REVISIONS),$(eval $(call spare_synth,$(revision))))
