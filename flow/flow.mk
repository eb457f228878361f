# Layout stages through placement

include tools/pnr.mk

BUILD ?= build
LAYOUT_LEVELS := eue_tile eue_agg eue_top
PARTITIONS := eue_tile eue_agg
OPENROAD ?= openroad
FLOW_PICTURE_WIDTH ?= 1600

# Stage inputs by level
netlist = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/1_synth.v)
func_sdc = $(or $(SDC_$(1)),constraints/$(1)_func.sdc)
stage_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_BUILD_ROOT=$(BUILD) \
  FLOW_NETLIST=$(call netlist,$(1)) FLOW_SDC=$(call func_sdc,$(1)) PNR_THREADS=$(PNR_THREADS)
run_stage = mkdir -p $(BUILD)/$(1)/logs && $(call stage_env,$(1)) $(3) \
  $(PNR) $(PNR_FLAGS) flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(2)$(4).log; exit $${PIPESTATUS[0]}

SHELL := /bin/bash
FLOW_COMMON := flow/load.tcl tools/pnr.mk

# The top places the partitions from their final views
PARTITION_VIEWS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef \
  $(foreach corner,slow typical fast,$(BUILD)/$(level)/views/$(level)_$(corner).lib))

.SECONDEXPANSION:

$(BUILD)/%/2_floorplan.odb: $$(call netlist,%) flow/floorplan.tcl flow/%.tcl $(FLOW_COMMON) \
    $$(if $$(filter eue_top,%),$(PARTITION_VIEWS))
	$(call run_stage,$*,floorplan)

$(BUILD)/%/3_power.odb: $(BUILD)/%/2_floorplan.odb flow/power.tcl
	$(call run_stage,$*,power)

$(BUILD)/%/4_taps.odb: $(BUILD)/%/3_power.odb flow/taps.tcl
	$(call run_stage,$*,taps)

$(BUILD)/%/5_scan.odb: $(BUILD)/%/4_taps.odb flow/scan.tcl
	$(call run_stage,$*,scan)

$(BUILD)/%/6_place.odb: $(BUILD)/%/5_scan.odb flow/place.tcl $$(call func_sdc,%)
	$(call run_stage,$*,place)

$(BUILD)/%/6_place.def: $(BUILD)/%/6_place.odb ;

# Write the abstract and each corner's view in a session of its own
define partition_views
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/6_place.odb flow/abstract.tcl
	$$(call run_stage,$(1),abstract,FLOW_CORNER=slow FLOW_VIEW=lef,_lef)

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/6_place.odb flow/abstract.tcl
	$$(call run_stage,$(1),abstract,FLOW_CORNER=$$* FLOW_VIEW=lib,_$$*)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_views,$(level))))

# Draw a level placed or final, such as make picture-final-eue_top
define level_pictures
$(BUILD)/$(1)/reports/placed.png: $(BUILD)/$(1)/6_place.def flow/picture.tcl
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_PICTURE=placed FLOW_PICTURE_WIDTH=$(FLOW_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/picture.tcl
$(BUILD)/$(1)/reports/final.png: $(BUILD)/$(1)/6_final.def flow/picture.tcl
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_PICTURE=final FLOW_PICTURE_WIDTH=$(FLOW_PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/picture.tcl
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call level_pictures,$(level))))

# Stage targets, such as make place-eue_tile
STAGES := floorplan power taps scan place
STAGE_FILES := 2_floorplan 3_power 4_taps 5_scan 6_place
$(foreach level,$(LAYOUT_LEVELS),$(foreach index,1 2 3 4 5,\
  $(eval $(word $(index),$(STAGES))-$(level): $(BUILD)/$(level)/$(word $(index),$(STAGE_FILES)).odb)))
$(foreach level,$(PARTITIONS),$(eval abstract-$(level): $(BUILD)/$(level)/$(level).lef \
  $(foreach corner,slow typical fast,$(BUILD)/$(level)/$(level)_$(corner).lib)))
picture: $(BUILD)/eue_top/reports/placed.png
$(foreach level,$(LAYOUT_LEVELS),$(eval picture-placed-$(level): $(BUILD)/$(level)/reports/placed.png))
$(foreach level,$(LAYOUT_LEVELS),$(eval picture-final-$(level): $(BUILD)/$(level)/reports/final.png))

$(foreach level,$(LAYOUT_LEVELS),$(eval check-floorplan-$(level): $(BUILD)/$(level)/6_place.def ; \
  $(or $(PYTHON),python3) scripts/check_floorplan.py $(level) --build $(BUILD)))

.PHONY: $(foreach level,$(LAYOUT_LEVELS),$(addsuffix -$(level),$(STAGES) abstract check-floorplan picture-placed picture-final)) picture

include flow/route.mk

# Measure each partition's port registers for the top's clock tree
INSERTION_CORNERS := slow fast
define port_insertion
$(BUILD)/$(1)/views/$(1)_%_insertion.tcl: $(BUILD)/$(1)/views/$(1)_%.lib $(BUILD)/$(1)/6_final.odb flow/insertion.tcl $$(call route_common,$(1)) FORCE
	$$(call hashed_stage,$(1),insertion,insertion_$$*,$$@,$$(filter-out FORCE,$$^),FLOW_CORNER=$$*)
endef
$(foreach level,$(PARTITIONS),$(eval $(call port_insertion,$(level))))
PORT_INSERTION := $(foreach level,$(PARTITIONS),$(foreach corner,$(INSERTION_CORNERS),\
  $(BUILD)/$(level)/views/$(level)_$(corner)_insertion.tcl))
$(BUILD)/eue_top/7_cts.odb: $(PORT_INSERTION)
.PRECIOUS: $(PORT_INSERTION)
$(foreach level,$(PARTITIONS),$(eval insertion-$(level): $(filter $(BUILD)/$(level)/%,$(PORT_INSERTION))))
.PHONY: $(addprefix insertion-,$(PARTITIONS))
