# Layout stages after placement

PYTHON_EXE ?= /opt/eda/bin/python3
CORNERS := slow typical fast
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
SRAM_LEFS = $(foreach master,$(1),$(PLATFORM_DIR)/lef/$(master).lef)
SRAMS_eue_tile := fakeram7_256x32 fakeram7_128x64 fakeram_256x64
SRAMS_eue_agg := fakeram_256x128
SRAMS_eue_top := fakeram_256x64

# Inputs that every stage after placement shares
route_common = flow/load.tcl flow/$(1).tcl $(call grade_settings,$(1)) tools/pnr.mk $(PNR_TOOL_SETTINGS) flow/route.mk $(call func_sdc,$(1)) \
  $(if $(filter eue_top,$(1)),$(FINAL_VIEWS))
FINAL_VIEWS := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef \
  $(foreach corner,$(CORNERS),$(BUILD)/$(level)/views/$(level)_$(corner).lib))

# Clock tree, routing and the final layout
$(BUILD)/%/7_cts.odb: $(BUILD)/%/$(PLACED).odb flow/cts.tcl $$(call route_common,$$*) FORCE
	$(call hashed_stage,$*,cts,7_cts,$@,$(filter-out FORCE,$^),$(if $(filter-out 6_place,$(PLACED)),FLOW_PLACED=$(PLACED)))

$(BUILD)/%/8_route.odb: $(BUILD)/%/7_cts.odb flow/route.tcl flow/overflow.tcl $$(call route_common,$$*) FORCE
	$(call hashed_stage,$*,route,8_route,$@,$(filter-out FORCE,$^))

# The top's inputs are padded for hold on the extracted routes before the final stage
ROUTED_eue_top := 8_hold
routed = $(or $(ROUTED_$(1)),8_route)

$(BUILD)/%/8_hold.odb: $(BUILD)/%/8_route.odb flow/hold.tcl flow/overflow.tcl $$(call route_common,$$*) FORCE
	$(call hashed_stage,$*,hold,8_hold,$@,$(filter-out FORCE,$^))

$(BUILD)/%/6_final.odb: $(BUILD)/%/$$(call routed,$$*).odb flow/finish.tcl $$(call route_common,$$*) FORCE
	$(call hashed_stage,$*,finish,9_final,$@,$(filter-out FORCE,$^),$(if $(ROUTED_$*),FLOW_ROUTED=$(ROUTED_$*)))

$(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef: $(BUILD)/%/6_final.odb ;

# Keep every checkpoint, which make would otherwise delete as an intermediate
# file. The stamps, not the files, tell whether a stage finished.
.PRECIOUS: $(BUILD)/%/7_cts.odb $(BUILD)/%/8_route.odb $(BUILD)/%/8_hold.odb $(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def \
  $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef $(BUILD)/%/6_final.gds

# Stream the GDS, the top with its partitions' own
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def scripts/merge_gds.py \
    $$(if $$(filter eue_top,%),$(foreach level,$(PARTITIONS),$(BUILD)/$(level)/6_final.gds)) FORCE
	@hash=$$(sha256sum $(filter-out FORCE,$^) | sha256sum | cut -d' ' -f1); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $(BUILD)/$*/gds.stamp 2>/dev/null)" ]; then \
	  echo "layout: $* gds is up to date"; \
	else \
	  echo "layout: $* gds from scripts/merge_gds.py"; \
	  rm -f $(BUILD)/$*/gds.stamp; \
	  FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/merge_gds.py $< $@ --black-box 'fakeram*' \
	    $(addprefix --lef ,$(call SRAM_LEFS,$(SRAMS_$*))) \
	    $(if $(filter eue_top,$*),$(foreach level,$(PARTITIONS),\
	      --lef $(BUILD)/$(level)/views/$(level).lef --gds $(BUILD)/$(level)/6_final.gds)) \
	    && echo $$hash > $(BUILD)/$*/gds.stamp; \
	fi

# Write each view in a session of its own, one corner loaded
define final_views
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/6_final.odb flow/views.tcl $$(call route_common,$(1)) FORCE
	$$(call hashed_stage,$(1),views,views_lef,$$@,$$(filter-out FORCE,$$^),FLOW_VIEW=lef FLOW_CORNER=slow)

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/6_final.odb flow/views.tcl $$(call route_common,$(1)) FORCE
	$$(call hashed_stage,$(1),views,views_$$*,$$@,$$(filter-out FORCE,$$^),FLOW_VIEW=lib FLOW_CORNER=$$*)
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call final_views,$(level))))

# Stage targets, such as make route-eue_tile
$(foreach level,$(LAYOUT_LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/7_cts.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval route-$(level): $(BUILD)/$(level)/8_route.odb))
hold-eue_top: $(BUILD)/eue_top/8_hold.odb
$(foreach level,$(LAYOUT_LEVELS),$(eval final-$(level): $(BUILD)/$(level)/6_final.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval gds-$(level): $(BUILD)/$(level)/6_final.gds))
$(foreach level,$(LAYOUT_LEVELS),$(eval views-$(level): $(BUILD)/$(level)/views/$(level).lef \
  $(foreach corner,$(CORNERS),$(BUILD)/$(level)/views/$(level)_$(corner).lib)))

.PHONY: $(foreach level,$(LAYOUT_LEVELS),cts-$(level) route-$(level) final-$(level) gds-$(level)) hold-eue_top \
  $(foreach level,$(LAYOUT_LEVELS),views-$(level)) FORCE
FORCE:
