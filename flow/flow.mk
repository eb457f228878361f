# Layout stages through placement

include tools/pnr.mk

BUILD ?= build
LAYOUT_LEVELS := eue_tile eue_agg eue_top
PARTITIONS := eue_tile eue_agg
OPENROAD ?= openroad
FLOW_PICTURE_WIDTH ?= 1600

# Stage inputs by level
# A grade (GRADE) adds its settings file to each level's and reads its own period.
GRADE ?=
GRADE_SDC ?= constraints/grade_800.sdc
netlist = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/1_synth.v)
func_sdc = $(GRADE_SDC) $(or $(SDC_$(1)),constraints/$(1)_func.sdc)
grade_settings = $(if $(GRADE),flow/$(1)_$(GRADE).tcl)
stage_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_BUILD_ROOT=$(BUILD) \
  FLOW_NETLIST=$(call netlist,$(1)) FLOW_SDC="$(call func_sdc,$(1))" PNR_THREADS=$(PNR_THREADS) \
  $(if $(GRADE),FLOW_GRADE=$(GRADE)) $(if $(PIN_SOURCE_$(1)),FLOW_PIN_SOURCE=$(PIN_SOURCE_$(1))) \
  $(if $(PNR_TOOL_SETTINGS),FLOW_TOOL_SETTINGS=$(PNR_TOOL_SETTINGS))

# Run a stage only when the hash of its inputs differs from its stamp
# The thread count is left out of the hash, because the results do not depend on it.
STAGE_FLAGS = $(filter-out -threads $(PNR_THREADS),$(PNR_FLAGS))
# $(1) level, $(2) script, $(3) stage name, $(4) output, $(5) inputs, $(6) settings
define hashed_stage
	@set -o pipefail; mkdir -p $(BUILD)/$(1)/logs; \
	hash=$$( { echo "$(STAGE_FLAGS) $(6)"; sha256sum $(5); } | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(BUILD)/$(1)/$(3).stamp 2>/dev/null)" ]; then \
	  echo "layout: $(1) $(3) is up to date"; \
	else \
	  echo "layout: $(1) $(3) from flow/$(2).tcl"; \
	  rm -f $(BUILD)/$(1)/$(3).stamp; \
	  $(call stage_env,$(1)) $(6) $(PNR) $(PNR_FLAGS) flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log \
	    && echo $$hash > $(BUILD)/$(1)/$(3).stamp; \
	fi
endef

SHELL := /bin/bash
FLOW_COMMON = flow/load.tcl tools/pnr.mk $(PNR_TOOL_SETTINGS)

# The top places the partitions from their final views
PARTITION_VIEWS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef \
  $(foreach corner,slow typical fast,$(BUILD)/$(level)/views/$(level)_$(corner).lib))

.SECONDEXPANSION:

$(BUILD)/%/2_floorplan.odb: $$(call netlist,%) flow/floorplan.tcl flow/outline_top.tcl flow/outline_partition.tcl \
    flow/%.tcl $$(call grade_settings,%) $(FLOW_COMMON) \
    $$(if $$(filter eue_top,%),$(PARTITION_VIEWS)) $$(PIN_SOURCE_%) FORCE
	$(call hashed_stage,$*,floorplan,2_floorplan,$@,$(filter-out FORCE,$^))

$(BUILD)/%/3_power.odb: $(BUILD)/%/2_floorplan.odb flow/power.tcl flow/power_top.tcl flow/%.tcl $$(call grade_settings,%) $(FLOW_COMMON) FORCE
	$(call hashed_stage,$*,power,3_power,$@,$(filter-out FORCE,$^))

$(BUILD)/%/4_taps.odb: $(BUILD)/%/3_power.odb flow/taps.tcl flow/%.tcl $$(call grade_settings,%) $(FLOW_COMMON) FORCE
	$(call hashed_stage,$*,taps,4_taps,$@,$(filter-out FORCE,$^))

$(BUILD)/%/5_scan.odb: $(BUILD)/%/4_taps.odb flow/scan.tcl flow/%.tcl $$(call grade_settings,%) $(FLOW_COMMON) FORCE
	$(call hashed_stage,$*,scan,5_scan,$@,$(filter-out FORCE,$^))

$(BUILD)/%/6_place.odb: $(BUILD)/%/5_scan.odb flow/place.tcl flow/stitch.tcl flow/%.tcl $$(call grade_settings,%) $(FLOW_COMMON) $$(call func_sdc,%) FORCE
	$(call hashed_stage,$*,place,6_place,$@,$(filter-out FORCE,$^))

$(BUILD)/%/6_place.def: $(BUILD)/%/6_place.odb ;

# Spare cells, where a build places them between placement and the clock tree
# (PLACED=6_spare)
PLACED ?= 6_place
$(BUILD)/%/6_spare.odb: $(BUILD)/%/6_place.odb flow/spare.tcl flow/%.tcl $$(call grade_settings,%) $(FLOW_COMMON) FORCE
	$(call hashed_stage,$*,spare,6_spare,$@,$(filter-out FORCE,$^))

# Write the abstract and each corner's view in a session of its own
define partition_views
$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/6_place.odb flow/abstract.tcl flow/$(1).tcl $(call grade_settings,$(1)) $(FLOW_COMMON) FORCE
	$$(call hashed_stage,$(1),abstract,abstract_lef,$$@,$$(filter-out FORCE,$$^),FLOW_CORNER=slow FLOW_VIEW=lef)

$(BUILD)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/6_place.odb flow/abstract.tcl flow/$(1).tcl $(call grade_settings,$(1)) $(FLOW_COMMON) \
    $$(call func_sdc,$(1)) FORCE
	$$(call hashed_stage,$(1),abstract,abstract_$$*,$$@,$$(filter-out FORCE,$$^),FLOW_CORNER=$$* FLOW_VIEW=lib)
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
$(foreach level,$(LAYOUT_LEVELS),$(eval spare-$(level): $(BUILD)/$(level)/6_spare.odb))
$(foreach level,$(PARTITIONS),$(eval abstract-$(level): $(BUILD)/$(level)/$(level).lef \
  $(foreach corner,slow typical fast,$(BUILD)/$(level)/$(level)_$(corner).lib)))
picture: $(BUILD)/eue_top/reports/placed.png
$(foreach level,$(LAYOUT_LEVELS),$(eval picture-placed-$(level): $(BUILD)/$(level)/reports/placed.png))
$(foreach level,$(LAYOUT_LEVELS),$(eval picture-final-$(level): $(BUILD)/$(level)/reports/final.png))

# Worst paths by class at placement, or at the stage that CLASS_STAGE names
CLASS_STAGE ?= 6_place
$(foreach level,$(LAYOUT_LEVELS),$(eval classes-$(level): ; \
  $(call stage_env,$(level)) FLOW_STAGE=$(CLASS_STAGE) $(PNR) $(PNR_FLAGS) flow/path_classes.tcl \
    && cat $(BUILD)/$(level)/reports/$(CLASS_STAGE)_classes.rpt))

$(foreach level,$(LAYOUT_LEVELS),$(eval check-floorplan-$(level): $(BUILD)/$(level)/6_place.def ; \
  $(or $(PYTHON),python3) scripts/check_floorplan.py $(level) --build $(BUILD)))

.PHONY: $(foreach level,$(LAYOUT_LEVELS),$(addsuffix -$(level),$(STAGES) spare abstract check-floorplan classes picture-placed picture-final)) picture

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
