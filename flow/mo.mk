# Metal-only change of the spare-cell tile, and the spare-cell top that holds it

include tools/mo_layout.mk

MO_BUILD := build/mo
MO_TILE := $(MO_BUILD)/eue_tile
MO_TOP := $(MO_BUILD)/eue_top
MO_VIEW := $(MO_BUILD)/view
MO_TILE_BASE ?= build/sp/eue_tile
MO_AGG_BASE ?= build/sp/eue_agg
MO_TOP_BASE ?= build/sp/eue_top
MO_PREFER := wb cfg

# Targets that lay out the spare-cell levels, the same for the tile and the top so
# that a parallel make builds them once. Set them empty to take those
# layouts as they stand.
MO_TILE_BASE_TARGETS ?= grade-sp
MO_TOP_BASE_TARGETS ?= grade-sp

# The layout stages run in a make of their own, with the change's settings
# (GRADE=mo) and build folder, as the grades' stages do
mo_make = $(MAKE) --no-print-directory GRADE=mo BUILD=$(MO_BUILD) GRADE_SDC=constraints/grade_800.sdc \
  MO_TILE_BASE=$(MO_TILE_BASE) MO_AGG_BASE=$(MO_AGG_BASE) MO_TOP_BASE=$(MO_TOP_BASE) \
  SYNTH_RTL_DIR=$(MO_SRC)/rtl SYNTH_LIST_DIR=$(MO_SRC)/rtl
MO_TILE_VIEWS := $(MO_TILE)/views/eue_tile.lef $(foreach corner,$(CORNERS),$(MO_TILE)/views/eue_tile_$(corner).lib)
# The changed RTL is also synthesized as the levels are (1_synth.v), for the
# sign-off command's comparison with the changed layout, whose arithmetic
# comes from that synthesis of the unchanged lanes
MO_TILE_OUTPUTS := $(MO_TILE)/1_synth.v $(MO_TILE)/6_final.gds $(MO_TILE_VIEWS) \
  $(foreach corner,$(INSERTION_CORNERS),$(MO_TILE)/views/eue_tile_$(corner)_insertion.tcl) \
  $(MO_TILE)/reports/mo_layers.rpt $(MO_TILE)/reports/mo_timing.rpt
MO_TOP_OUTPUTS := $(MO_TOP)/6_final.gds $(foreach corner,$(CORNERS),$(MO_TOP)/views/eue_top_$(corner).lib)

.PHONY: mo-eue_tile mo-eue_top mo-layers-bad

ifeq ($(GRADE),mo)

# Patch and route the spare-cell tile's final layout
$(MO_TILE)/8_route.odb: $(MO_TILE)/mo_patch.tcl $(MO_TILE_BASE)/6_final.odb flow/mo.tcl flow/overflow.tcl \
    $(call route_common,eue_tile) FORCE
	$(call hashed_stage,eue_tile,mo,8_route,$@,$(filter-out FORCE,$^),FLOW_MO_BASE=$(MO_TILE_BASE))

# Compare the final layout with the spare-cell tile's: cells, fill, pins,
# supplies and M1 must be as they were, and the nets routed again are listed
$(MO_TILE)/reports/mo_layers.rpt: $(MO_TILE)/6_final.def $(MO_TILE_BASE)/6_final.def scripts/check_mo_layers.py
	$(PYTHON) scripts/check_mo_layers.py $(MO_TILE_BASE)/6_final.def $(MO_TILE)/6_final.def --report $@.new
	mv $@.new $@

# Report setup and hold at both corners, of the tile and of the paths through the used spares
$(MO_TILE)/reports/mo_timing.rpt: $(MO_TILE)/6_final.odb $(MO_TILE)/mo_patch.tcl flow/mo_timing.tcl \
    $(call route_common,eue_tile) FORCE
	$(call hashed_stage,eue_tile,mo_timing,mo_timing,$@,$(filter-out FORCE,$^))

# Merge the spare-cell top's layout with the changed tile in all four places
# The merge names a partition's cell by the folder of its GDS, so the tile's
# GDS is copied into a folder named after the tile. The top's DEF and
# abstract are the spare-cell top's; the level's own rules would make them
# anew, so they are copied here rather than named as targets.
$(MO_TOP)/6_final.gds: $(MO_TOP_BASE)/6_final.def $(MO_TOP_BASE)/views/eue_top.lef $(MO_TILE)/6_final.gds \
    $(MO_TILE)/views/eue_tile.lef $(MO_AGG_BASE)/6_final.gds $(MO_AGG_BASE)/views/eue_agg.lef scripts/merge_gds.py
	mkdir -p $(MO_TOP)/eue_tile $(MO_TOP)/views
	cp $(MO_TOP_BASE)/6_final.def $(MO_TOP)/6_final.def
	cp $(MO_TOP_BASE)/views/eue_top.lef $(MO_TOP)/views/eue_top.lef
	cp $(MO_TILE)/6_final.gds $(MO_TOP)/eue_tile/6_final.gds
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/merge_gds.py $(MO_TOP)/6_final.def $@ --black-box 'fakeram*' \
	  $(addprefix --lef ,$(abspath $(call SRAM_LEFS,$(SRAMS_eue_top)))) \
	  --lef $(abspath $(MO_TILE)/views/eue_tile.lef) --gds $(abspath $(MO_TOP)/eue_tile/6_final.gds) \
	  --lef $(abspath $(MO_AGG_BASE)/views/eue_agg.lef) --gds $(abspath $(MO_AGG_BASE)/6_final.gds)

# Timing views of the unchanged top with the changed tile in its four
# places, written again from the spare-cell top's database with the changed
# tile's views loaded
define mo_top_view
$(MO_TOP)/views/eue_top_$(1).lib: $(MO_TOP_BASE)/6_final.odb $(MO_TOP_BASE)/6_final.spef $(MO_TILE_VIEWS) \
    $(MO_AGG_BASE)/views/eue_agg.lef $(MO_AGG_BASE)/views/eue_agg_$(1).lib flow/views.tcl flow/load.tcl \
    flow/eue_top.tcl flow/eue_top_mo.tcl tools/pnr.mk $(call func_sdc,eue_top) FORCE
	mkdir -p $(MO_TOP) $(MO_VIEW)
	ln -sfn $(abspath $(MO_TOP_BASE))/6_final.odb $(MO_TOP)/6_final.odb
	ln -sfn $(abspath $(MO_TOP_BASE))/6_final.spef $(MO_TOP)/6_final.spef
	ln -sfn $(abspath $(MO_TOP_BASE))/6_final.v $(MO_TOP)/6_final.v
	ln -sfn $(abspath $(MO_TILE)) $(MO_VIEW)/eue_tile
	ln -sfn $(abspath $(MO_AGG_BASE)) $(MO_VIEW)/eue_agg
	$$(call hashed_stage,eue_top,views,views_$(1),$$@,$$(filter-out FORCE,$$^),FLOW_VIEW=lib FLOW_CORNER=$(1) FLOW_BUILD_ROOT=$(MO_VIEW))
endef
$(foreach corner,$(CORNERS),$(eval $(call mo_top_view,$(corner))))

.PRECIOUS: $(MO_TILE)/8_route.odb

else

# Map the change onto the spares of the routed spare-cell tile
# The spare-cell tile's files are hashed in the recipe rather than named as
# prerequisites, since only the spare-cell build's own make has rules for them.
$(MO_TILE)/mo_patch.tcl: $(MO_LAYOUT_SYNTH)/1_synth.v scripts/spare_patch.py scripts/eco_patch.py scripts/netlist.py \
    $(MO_TILE_BASE_TARGETS) FORCE
	@set -o pipefail; mkdir -p $(MO_TILE)/reports $(MO_TILE)/logs; \
	for file in 6_final.v 6_final.def 6_final.odb; do \
	  test -f $(MO_TILE_BASE)/$$file || { echo "mo: $(MO_TILE_BASE)/$$file is missing"; exit 1; }; \
	done; \
	hash=$$(sha256sum $(MO_TILE_BASE)/6_final.v $(MO_TILE_BASE)/6_final.def \
	  $(filter-out FORCE $(MO_TILE_BASE_TARGETS),$^) | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $(MO_TILE)/mo_patch.stamp 2>/dev/null)" ]; then \
	  echo "mo: $@ is up to date"; \
	else \
	  rm -f $(MO_TILE)/mo_patch.stamp; \
	  $(PYTHON) scripts/spare_patch.py $(MO_TILE_BASE)/6_final.v $(MO_LAYOUT_SYNTH)/1_synth.v $(MO_TILE_BASE)/6_final.def \
	    $@ --report $(MO_TILE)/reports/mo_spares.rpt --csv $(MO_TILE)/reports/mo_spares.csv \
	    --register-map $(MO_TILE)/mo_registers.map $(addprefix --prefer ,$(MO_PREFER)) --inserted 'scan_out*' \
	    | tee $(MO_TILE)/logs/mo_patch.log && echo $$hash > $(MO_TILE)/mo_patch.stamp; \
	fi

# The changed tile to its GDS, views and reports
mo-eue_tile: $(MO_TILE)/mo_patch.tcl
	$(mo_make) $(MO_TILE_OUTPUTS)

# The spare-cell top with the changed tile, to its GDS and views
mo-eue_top: $(MO_TOP_BASE_TARGETS) mo-eue_tile
	$(mo_make) $(MO_TOP_OUTPUTS)

# The layer check must fail on a copy of the changed tile with a moved cell
# and a new M1 wire
MO_BAD_LAYERS := $(MO_TILE)/bad_layers
mo-layers-bad:
	@mkdir -p $(MO_BAD_LAYERS)
	@awk -f tests/cases/bad_mo_layers/move_and_wire.awk $(MO_TILE)/6_final.def > $(MO_BAD_LAYERS)/6_final.def
	@output=$$($(PYTHON) scripts/check_mo_layers.py $(MO_TILE_BASE)/6_final.def $(MO_BAD_LAYERS)/6_final.def 2>&1); \
	status=$$?; echo "$$output"; \
	if [ $$status -ne 1 ] || ! echo "$$output" | grep -q 'cells moved' || ! echo "$$output" | grep -q 'M1 wiring changed'; then \
	  echo "mo: the layer check did not fail on the moved cell and the M1 wire (exit $$status)"; exit 1; \
	fi; \
	echo "mo: the layer check fails on the moved cell and the M1 wire, as it must"

endif

# The changed tile against the changed RTL in two steps: the RTL against its
# netlist on the spare kinds, then that netlist against the routed tile, with
# the spare flops that the change uses paired to their registers and the
# unused ones unread
.PHONY: equivalence-mo
equivalence-mo: mo-src $(MO_LAYOUT_SYNTH)/1_synth.v
	$(MAKE) --no-print-directory equivalence-eue_tile EQ_SYNTH=$(MO_LAYOUT_SYNTH)/1_synth.v EQ_NETLIST=$(MO_TILE)/6_final.v \
	  EQ_RTL_LIST=$(MO_SRC)/rtl/eue_tile.f EQ_SPARE_PAIRS=$(MO_TILE)/mo_registers.map

# The changed top's own layout must be the spare-cell top's, byte for byte
MO_TOP_DEF_BAD := $(MO_BUILD)/checks/top_def_bad
.PHONY: check-mo-top-def check-mo-top-def-bad
check-mo-top-def:
	@before=$$(sha256sum < $(MO_TOP_BASE)/6_final.def | cut -d' ' -f1); after=$$(sha256sum < $(MO_TOP)/6_final.def | cut -d' ' -f1); \
	echo "mo: spare-cell top DEF $$before"; echo "mo: changed top DEF    $$after"; \
	if [ "$$before" = "$$after" ]; then echo "PASS top DEF unchanged"; else echo "FAIL top DEF changed"; exit 1; fi

# A copy with one component moved by a site must fail it
check-mo-top-def-bad:
	@mkdir -p $(MO_TOP_DEF_BAD)
	@awk '/^    - u_agg eue_agg/ && !done { sub(/\( [0-9]+ /, "( 152982 "); done = 1 } { print }' $(MO_TOP_BASE)/6_final.def \
	  > $(MO_TOP_DEF_BAD)/6_final.def
	@$(call expect_miss,$(MAKE) --no-print-directory check-mo-top-def MO_TOP=$(MO_TOP_DEF_BAD),FAIL top DEF changed)

BAD_CHECKS += check-mo-top-def-bad
BAD_CHECKS += mo-layers-bad

# The own checks of the changed tile in the spare-cell top, with the spare-cell
# aggregator, then the spare check with the spares that the change uses, the
# masks that it touches and the top's DEF. The changed tile's route check reads
# the one global routing of the changed nets. The top's own layout is the
# spare-cell top's, whose folder holds its routing reports.
MO_OWN_VIEW := $(MO_BUILD)/own_view
MO_USED := $(MO_TILE)/reports/mo_used.txt
.PHONY: own-checks-mo
own-checks-mo: mo-src
	mkdir -p $(MO_OWN_VIEW)/signoff build/checks_mo
	ln -sfn ../eue_tile $(MO_OWN_VIEW)/eue_tile
	ln -sfn ../../sp/eue_agg $(MO_OWN_VIEW)/eue_agg
	ln -sfn ../../sp/eue_top $(MO_OWN_VIEW)/eue_top
	ln -sfn ../../../signoff/eue_tile_mo $(MO_OWN_VIEW)/signoff/eue_tile
	ln -sfn ../../../signoff/eue_agg_sp $(MO_OWN_VIEW)/signoff/eue_agg
	ln -sfn ../../../signoff/eue_top_mo $(MO_OWN_VIEW)/signoff/eue_top
	cp $(MO_SRC)/rtl/eue_top.f build/checks_mo/eue_top.f
	printf '%s\n' $(SP_MODELS) >> build/checks_mo/eue_top.f
	tail -n +2 $(MO_TILE)/reports/mo_spares.csv | cut -d, -f1 > $(MO_USED)
	@failed=""; \
	$(MAKE) --no-print-directory own-checks CHECK_BUILD=$(MO_OWN_VIEW) CHECK_SIGNOFF=$(MO_OWN_VIEW)/signoff \
	  CHECK_WORK=build/checks_mo FOURSTATE_RTL=build/checks_mo/eue_top.f IR_BUILD=build \
	  OWN_CHECKS="$(filter-out check-route-eue_tile,$(OWN_CHECKS))" || failed="$$failed own-checks"; \
	$(CHECK_PYTHON) scripts/check_route_reports.py eue_tile --build $(MO_OWN_VIEW) --passes mo_groute \
	  || failed="$$failed check-route-eue_tile"; \
	$(MAKE) --no-print-directory check-spares-eue_tile SPARE_BUILD=$(MO_OWN_VIEW) SPARE_USED=$(MO_USED) \
	  SPARE_FLAGS="--revision 0x03" CHECK_WORK=build/checks_mo || failed="$$failed check-spares-eue_tile"; \
	$(MAKE) --no-print-directory check-spares-eue_top SPARE_BUILD=$(MO_OWN_VIEW) CHECK_WORK=build/checks_mo \
	  || failed="$$failed check-spares-eue_top"; \
	$(MAKE) --no-print-directory mask-check MASK_BEFORE=$(MO_TILE_BASE)/6_final.gds MASK_AFTER=$(MO_TILE)/6_final.gds \
	  || failed="$$failed mask-check"; \
	$(MAKE) --no-print-directory check-mo-top-def || failed="$$failed check-mo-top-def"; \
	if [ -n "$$failed" ]; then echo "own checks of the metal-only change failed:$$failed"; exit 1; fi; \
	echo "own checks of the metal-only change passed"

# The used-spare table of the documents, from the changed tile's list
MO_RUN ?= unnamed
.PHONY: mo-spare-table
mo-spare-table:
	$(PYTHON) scripts/spare_table.py $(MO_TILE)/reports/mo_spares.csv doc/metal_only_spares.rst --run $(MO_RUN)

# Pictures of the spare cells: the changed tile with the spares it uses in red,
# and the spare-cell top, both without fill
.PHONY: picture-spares
picture-spares:
	tail -n +2 $(MO_TILE)/reports/mo_spares.csv | cut -d, -f1 > $(MO_USED)
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/picture_spares.py $(MO_TILE)/6_final.def $(MO_TILE)/reports/spares.png \
	  --used $(MO_USED) --width 1000
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/picture_spares.py $(MO_TOP_BASE)/6_final.def $(MO_TOP_BASE)/reports/spares.png \
	  --lef $(MO_TILE_BASE)/views/eue_tile.lef --lef $(MO_AGG_BASE)/views/eue_agg.lef --width 800
