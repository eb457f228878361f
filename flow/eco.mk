# Functional ECO of the tile on its routed database, and the top with the ECO tile

include tools/eco.mk

ECO_TILE_BASE ?= $(BUILD)/eue_tile
ECO_TOP_BASE ?= $(BUILD)/eue_top
ECO_AGG_BASE ?= $(BUILD)/eue_agg
ECO_TILE := $(BUILD)/eue_tile_eco
ECO_TOP := $(BUILD)/eue_top_eco
SDC_eue_tile_eco := constraints/eue_tile_func.sdc
SDC_eue_top_eco := constraints/eue_top_func.sdc
SRAMS_eue_tile_eco := $(SRAMS_eue_tile)
ECO_VIEWS := $(ECO_TILE)/views/eue_tile.lef $(foreach corner,$(CORNERS),$(ECO_TILE)/views/eue_tile_$(corner).lib) \
  $(foreach corner,$(INSERTION_CORNERS),$(ECO_TILE)/views/eue_tile_$(corner)_insertion.tcl)

# List the new cells and the patch points from the routed and the changed netlist
# The scan outputs are left out, because the layout stitched the chains to them.
$(ECO_TILE)/eco_patch.tcl: $(ECO_TILE_BASE)/6_final.v $(ECO_TILE)/1_synth.v scripts/eco_patch.py scripts/netlist.py
	$(PYTHON) scripts/eco_patch.py $(ECO_TILE_BASE)/6_final.v $(ECO_TILE)/1_synth.v $@ --inserted 'scan_out*'

# Patch, place and route the base's final layout
$(ECO_TILE)/8_route.odb: $(ECO_TILE_BASE)/6_final.odb $(ECO_TILE)/eco_patch.tcl flow/eco.tcl flow/overflow.tcl \
    $(call route_common,eue_tile_eco) FORCE
	$(call hashed_stage,eue_tile_eco,eco,8_route,$@,$(filter-out FORCE,$^),FLOW_ECO_BASE=$(ECO_TILE_BASE))

# The final stage, the GDS and the views follow the base's rules and scripts
$(ECO_TILE)/views/eue_tile.lef: $(ECO_TILE)/6_final.odb flow/views.tcl $(call route_common,eue_tile_eco) FORCE
	$(call hashed_stage,eue_tile_eco,views,views_lef,$@,$(filter-out FORCE,$^),FLOW_VIEW=lef FLOW_CORNER=slow)

$(ECO_TILE)/views/eue_tile_%.lib: $(ECO_TILE)/6_final.odb flow/views.tcl $(call route_common,eue_tile_eco) FORCE
	$(call hashed_stage,eue_tile_eco,views,views_$*,$@,$(filter-out FORCE,$^),FLOW_VIEW=lib FLOW_CORNER=$*)

# Measure the port registers' clock arrival again, which the top's tree was balanced against
$(ECO_TILE)/views/eue_tile_%_insertion.tcl: $(ECO_TILE)/views/eue_tile_%.lib $(ECO_TILE)/6_final.odb flow/insertion.tcl \
    $(call route_common,eue_tile_eco) FORCE
	$(call hashed_stage,eue_tile_eco,insertion,insertion_$*,$@,$(filter-out FORCE,$^),FLOW_CORNER=$*)

# Merge the base top's layout with the ECO tile in all four places
# The merge names a partition's cell by the folder of its GDS, so the ECO
# tile's GDS is copied into a folder named after the tile.
$(ECO_TOP)/6_final.gds: $(ECO_TOP_BASE)/6_final.def $(ECO_TILE)/6_final.gds $(ECO_TILE)/views/eue_tile.lef \
    $(ECO_AGG_BASE)/6_final.gds $(ECO_AGG_BASE)/views/eue_agg.lef scripts/merge_gds.py
	mkdir -p $(ECO_TOP)/eue_tile
	cp $(ECO_TOP_BASE)/6_final.def $(ECO_TOP)/6_final.def
	cp $(ECO_TILE)/6_final.gds $(ECO_TOP)/eue_tile/6_final.gds
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/merge_gds.py $(ECO_TOP)/6_final.def $@ --black-box 'fakeram*' \
	  $(addprefix --lef ,$(abspath $(call SRAM_LEFS,$(SRAMS_eue_top)))) \
	  --lef $(abspath $(ECO_TILE)/views/eue_tile.lef) --gds $(abspath $(ECO_TOP)/eue_tile/6_final.gds) \
	  --lef $(abspath $(ECO_AGG_BASE)/views/eue_agg.lef) --gds $(abspath $(ECO_AGG_BASE)/6_final.gds)

# Views of the unchanged top with the ECO tile in its four places. The top's
# abstract is the base's, and its timing views are written again from the
# base top's database with the ECO tile's views loaded.
$(ECO_TOP)/views/eue_top.lef: $(ECO_TOP_BASE)/views/eue_top.lef
	mkdir -p $(dir $@)
	cp $< $@

$(ECO_TOP)/views/eue_top_%.lib: $(ECO_TOP_BASE)/6_final.odb $(ECO_TOP_BASE)/6_final.spef $(ECO_VIEWS) flow/views.tcl \
    flow/eue_top_eco.tcl $(call route_common,eue_top) eco-view FORCE
	mkdir -p $(ECO_TOP)
	ln -sfn $(abspath $(ECO_TOP_BASE))/6_final.odb $(ECO_TOP)/6_final.odb
	ln -sfn $(abspath $(ECO_TOP_BASE))/6_final.spef $(ECO_TOP)/6_final.spef
	ln -sfn $(abspath $(ECO_TOP_BASE))/6_final.v $(ECO_TOP)/6_final.v
	$(call hashed_stage,eue_top_eco,views,views_$*,$@,$(filter-out FORCE eco-view,$^),FLOW_VIEW=lib FLOW_CORNER=$* FLOW_BUILD_ROOT=$(ECO_VIEW))

.PRECIOUS: $(ECO_TILE)/8_route.odb $(ECO_VIEWS)

.PHONY: eco-eue_tile eco-eue_top views-eue_top_eco
views-eue_top_eco: $(ECO_TOP)/views/eue_top.lef $(foreach corner,$(CORNERS),$(ECO_TOP)/views/eue_top_$(corner).lib)
eco-eue_tile: $(ECO_TILE)/6_final.gds $(ECO_VIEWS)
eco-eue_top: $(ECO_TOP)/6_final.gds
