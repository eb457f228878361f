# Spare cells and the masks of a metal-only change

SPARE_BUILD ?= build/sp
SPARE_LEVELS := eue_tile eue_agg eue_top
SPARE_USED ?=
SPARE_FLAGS ?=
SPARE_WORK ?= $(CHECK_WORK)/spares
MASK_BEFORE ?= build/sp/eue_tile/6_final.gds
MASK_AFTER ?= build/mo/eue_tile/6_final.gds
MASK_ALLOW ?= V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9
MASK_FLAGS ?= --expect-change
MASK_WORK ?= $(CHECK_WORK)/masks

.PHONY: $(addprefix check-spares-,$(SPARE_LEVELS)) spare-check-bad mask-check mask-check-bad

# Spare inventory, reach, ties and chains of a level's final layout
# SPARE_USED names the spares that a change uses, one a line.
$(addprefix check-spares-,$(SPARE_LEVELS)): check-spares-%:
	FLOW_HOME=$(FLOW_HOME) $(CHECK_PYTHON) scripts/check_spares.py $* --build $(SPARE_BUILD) $(if $(SPARE_USED),--used $(SPARE_USED)) $(SPARE_FLAGS)

# Copies of the spare-cell tile with one spare removed and one spare input
# left floating, in the layout and in the netlist alike
SPARE_BAD_LEVEL := eue_tile
SPARE_BAD_FINAL = $(SPARE_BUILD)/$(SPARE_BAD_LEVEL)/6_final
spare-check-bad:
	@$(CHECK_PYTHON) tests/cases/bad_spare_cells/spare_copy.py removed spare_c00_ao22_0 \
	  $(SPARE_BAD_FINAL).def $(SPARE_BAD_FINAL).v $(SPARE_WORK)/removed
	@$(call expect_miss,FLOW_HOME=$(FLOW_HOME) $(CHECK_PYTHON) scripts/check_spares.py $(SPARE_BAD_LEVEL) \
	  --def $(SPARE_WORK)/removed/6_final.def --netlist $(SPARE_WORK)/removed/6_final.v,FAIL cluster c00: .*missing ao22_0)
	@$(CHECK_PYTHON) tests/cases/bad_spare_cells/spare_copy.py floating spare_c00_nand2_0/B \
	  $(SPARE_BAD_FINAL).def $(SPARE_BAD_FINAL).v $(SPARE_WORK)/floating
	@$(call expect_miss,FLOW_HOME=$(FLOW_HOME) $(CHECK_PYTHON) scripts/check_spares.py $(SPARE_BAD_LEVEL) \
	  --def $(SPARE_WORK)/floating/6_final.def --netlist $(SPARE_WORK)/floating/6_final.v,FAIL spare inputs tied: .*spare_c00_nand2_0/B floating)

# Layers that differ between the spare-cell tile and the changed one
mask-check:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_masks.py $(MASK_BEFORE) $(MASK_AFTER) --allow $(MASK_ALLOW) $(MASK_FLAGS)

# Copies of the spare-cell tile's GDS with a cell moved by one site and an M1
# shape shifted, and the GDS against itself when a change is expected
mask-check-bad:
	@mkdir -p $(MASK_WORK)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) tests/cases/bad_mask_layers/mask_copy.py moved-cell $(MASK_BEFORE) $(MASK_WORK)/moved_cell.gds
	@$(call expect_miss,FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_masks.py $(MASK_BEFORE) $(MASK_WORK)/moved_cell.gds \
	  --allow $(MASK_ALLOW),FAIL layer Gate:)
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) tests/cases/bad_mask_layers/mask_copy.py m1-shape $(MASK_BEFORE) $(MASK_WORK)/m1_shape.gds
	@$(call expect_miss,FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_masks.py $(MASK_BEFORE) $(MASK_WORK)/m1_shape.gds \
	  --allow $(MASK_ALLOW),FAIL layer M1:)
	@$(call expect_miss,FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_masks.py $(MASK_BEFORE) $(MASK_BEFORE) \
	  --allow $(MASK_ALLOW) --expect-change,FAIL change:)

# Both fail on their bad copies in make own-checks-bad
BAD_CHECKS += spare-check-bad mask-check-bad

# The spare-cell revision's own checks take the spare check of every level
own-checks-sp: $(addprefix check-spares-,$(SPARE_LEVELS))
