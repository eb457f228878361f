# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/logs/handoff
HANDOFF_WORK := $(BUILD)/checks/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TOP := eue_top
HANDOFF_THREADS ?= 4
HANDOFF_CHECK_JOBS ?= 4
HANDOFF_TARGETS :=
HANDOFF_CASES :=

# Sequential cells whose clock gates pass a rising clock in scan shift
HANDOFF_SEQ := $(BUILD)/liberty/clock_gates
HANDOFF_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(HANDOFF_SEQ)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(HANDOFF_SEQ)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/clock_gate_liberty.awk
	@mkdir -p $(dir $@)
	awk -f scripts/clock_gate_liberty.awk $< > $@.new && mv $@.new $@

# Copy a level's layout, abstract, timing views and parasitics
# $(1) revision, $(2) level, $(3) layout folder, $(4) views folder, $(5) sign-off run
define handoff_files
	rm -rf $(HANDOFF)/$(1)/$(2)
	mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	cp $(3)/6_final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	cp $(4)/views/$(2).lef $(foreach corner,$(CORNERS),$(4)/views/$(2)_$(corner).lib) $(HANDOFF)/$(1)/$(2)/
	for corner in $(HANDOFF_CORNERS); do cp $(BUILD)/signoff/$(5)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(2)/$(2)_$$corner.spef || exit 1; done

endef

# The top times its partitions by their hand-off views of the same revision
handoff_libs = $(if $(filter $(HANDOFF_TOP),$(2)),$(foreach partition,$(PARTITIONS),$(HANDOFF)/$(1)/$(partition)/$(partition)_$(3).lib))

# Write a level's plain constraints for one mode, from its final netlist and its
# sign-off parasitics at the slow and the fast corner
# $(1) revision, $(2) level, $(3) layout folder, $(4) sign-off run, $(5) mode, $(6) constraint files in order
# Each corner's register arrivals are measured in a session of their own, then
# the constraints are written at the slow corner.
handoff_env = FLOW_HOME=$(FLOW_HOME) HANDOFF_DESIGN=$(2) HANDOFF_NETLIST=$(3)/6_final.v HANDOFF_SDC="$(strip $(6))" \
  HANDOFF_SEQ_DIR=$(HANDOFF_SEQ) \
  HANDOFF_SPEF_slow=$(BUILD)/signoff/$(4)/parasitics/SS.spef HANDOFF_SPEF_fast=$(BUILD)/signoff/$(4)/parasitics/FF.spef \
  HANDOFF_LIBS_slow="$(call handoff_libs,$(1),$(2),slow)" HANDOFF_LIBS_fast="$(call handoff_libs,$(1),$(2),fast)" \
  HANDOFF_OUT=$(HANDOFF_WORK)/$(1)_$(2)_$(5).sdc
define handoff_sdc
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)
	@echo "handoff: $(1)/$(2)/$(2)_$(5).sdc from $(strip $(6))"
	@for corner in slow fast; do \
	  $(call handoff_env,$(1),$(2),$(3),$(4),$(5),$(6)) HANDOFF_STEP=arrivals HANDOFF_CORNER=$$corner \
	    $(STA) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff_sdc.tcl \
	    > $(HANDOFF_LOGS)/$(1)_$(2)_$(5)_$$corner.log 2>&1 \
	    || { tail -n 5 $(HANDOFF_LOGS)/$(1)_$(2)_$(5)_$$corner.log; exit 1; }; \
	done
	@$(call handoff_env,$(1),$(2),$(3),$(4),$(5),$(6)) HANDOFF_STEP=write \
	  $(STA) -no_init -exit -threads $(HANDOFF_THREADS) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(5).log 2>&1; \
	status=$$?; grep '^handoff:' $(HANDOFF_LOGS)/$(1)_$(2)_$(5).log; \
	if [ $$status -ne 0 ]; then tail -n 5 $(HANDOFF_LOGS)/$(1)_$(2)_$(5).log; exit 1; fi
	@cp $(HANDOFF_WORK)/$(1)_$(2)_$(5).sdc $(HANDOFF)/$(1)/$(2)/$(2)_$(5).sdc

endef

# One level of one revision
# $(1) revision, $(2) level, $(3) layout folder, $(4) views folder, $(5) sign-off run, $(6) targets that
# build them, $(7) constraint files of a mode in the order read, with % for the mode
# (constraints/LEVEL_%.sdc if empty)
define handoff_level
HANDOFF_TARGETS += handoff-$(1)-$(2)
HANDOFF_CASES += $(1)/$(2)=$(5)
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(6) $(HANDOFF_SEQ_LIBS) $(if $(filter $(HANDOFF_TOP),$(2)),$(foreach partition,$(PARTITIONS),handoff-$(1)-$(partition)))
	$$(call handoff_files,$(1),$(2),$(3),$(4),$(5))
	$$(foreach mode,$(HANDOFF_MODES),$$(call handoff_sdc,$(1),$(2),$(3),$(5),$$(mode),$$(subst %,$$(mode),$(or $(7),constraints/grade_800.sdc constraints/$(2)_%.sdc))))
endef

# Both revisions
$(eval $(call handoff_level,base,eue_tile,$(BUILD)/eue_tile,$(BUILD)/eue_tile,eue_tile,gds-eue_tile views-eue_tile))
$(eval $(call handoff_level,base,eue_agg,$(BUILD)/eue_agg,$(BUILD)/eue_agg,eue_agg,gds-eue_agg views-eue_agg))
$(eval $(call handoff_level,base,eue_top,$(BUILD)/eue_top,$(BUILD)/eue_top,eue_top,gds-eue_top views-eue_top))
$(eval $(call handoff_level,eco,eue_tile,$(ECO_TILE),$(ECO_TILE),eue_tile_eco,eco-eue_tile))
$(eval $(call handoff_level,eco,eue_agg,$(BUILD)/eue_agg,$(BUILD)/eue_agg,eue_agg,gds-eue_agg views-eue_agg))
$(eval $(call handoff_level,eco,eue_top,$(ECO_TOP),$(ECO_TOP),eue_top_eco,eco-eue_top views-eue_top_eco))

# The 900 MHz grade
G900 := $(call grade_build,900)
G900_SDC := constraints/grade_900.sdc constraints/%LEVEL%_%.sdc
$(eval $(call handoff_level,g900,eue_tile,$(G900)/eue_tile,$(G900)/eue_tile,eue_tile_900,grade-900,$(subst %LEVEL%,eue_tile,$(G900_SDC))))
$(eval $(call handoff_level,g900,eue_agg,$(G900)/eue_agg,$(G900)/eue_agg,eue_agg_900,grade-900,$(subst %LEVEL%,eue_agg,$(G900_SDC))))
$(eval $(call handoff_level,g900,eue_top,$(G900)/eue_top,$(G900)/eue_top,eue_top_900,grade-900,$(subst %LEVEL%,eue_top,$(G900_SDC))))

# The low-power implementation
LP_BUILD := $(call grade_build,lp)
$(eval $(call handoff_level,lp,eue_tile,$(LP_BUILD)/eue_tile,$(LP_BUILD)/eue_tile,eue_tile_lp,grade-lp))
$(eval $(call handoff_level,lp,eue_agg,$(LP_BUILD)/eue_agg,$(LP_BUILD)/eue_agg,eue_agg_lp,grade-lp))
$(eval $(call handoff_level,lp,eue_top,$(LP_BUILD)/eue_top,$(LP_BUILD)/eue_top,eue_top_lp,grade-lp))

# The spare-cell revision, and the metal-only change with the spare-cell aggregator
SP_BUILD := $(call grade_build,sp)
$(eval $(call handoff_level,sp,eue_tile,$(SP_BUILD)/eue_tile,$(SP_BUILD)/eue_tile,eue_tile_sp,grade-sp))
$(eval $(call handoff_level,sp,eue_agg,$(SP_BUILD)/eue_agg,$(SP_BUILD)/eue_agg,eue_agg_sp,grade-sp))
$(eval $(call handoff_level,sp,eue_top,$(SP_BUILD)/eue_top,$(SP_BUILD)/eue_top,eue_top_sp,grade-sp))

# The area recovery
AR_BUILD := $(call grade_build,ar)
$(eval $(call handoff_level,ar,eue_tile,$(AR_BUILD)/eue_tile,$(AR_BUILD)/eue_tile,eue_tile_ar,grade-ar))
$(eval $(call handoff_level,ar,eue_agg,$(AR_BUILD)/eue_agg,$(AR_BUILD)/eue_agg,eue_agg_ar,grade-ar))
$(eval $(call handoff_level,ar,eue_top,$(AR_BUILD)/eue_top,$(AR_BUILD)/eue_top,eue_top_ar,grade-ar))
$(eval $(call handoff_level,mo,eue_tile,$(MO_TILE),$(MO_TILE),eue_tile_mo,mo-eue_tile))
$(eval $(call handoff_level,mo,eue_agg,$(SP_BUILD)/eue_agg,$(SP_BUILD)/eue_agg,eue_agg_sp,grade-sp))
$(eval $(call handoff_level,mo,eue_top,$(MO_TOP),$(MO_TOP),eue_top_mo,mo-eue_top))

.PHONY: handoff check-handoff-sdc check-handoff-sdc-bad

handoff: $$(HANDOFF_TARGETS)
	@$(MAKE) --no-print-directory check-handoff-sdc
	@echo "handoff: views of every revision in $(HANDOFF)"

# Time each hand-off SDC alone and compare it with its sign-off run
HANDOFF_CHECK = $(CHECK_PYTHON) scripts/check_handoff_sdc.py --handoff $(HANDOFF) --signoff $(BUILD)/signoff \
  --top $(HANDOFF_TOP) --partitions $(PARTITIONS) --platform $(FLOW_HOME)/platforms/asap7 --seq-liberty $(HANDOFF_SEQ) \
  --sta $(STA) --jobs $(HANDOFF_CHECK_JOBS)

check-handoff-sdc: $(HANDOFF_SEQ_LIBS)
	$(HANDOFF_CHECK) $(addprefix --case ,$(HANDOFF_CASES)) --modes $(HANDOFF_MODES) --work $(BUILD)/checks/handoff_sdc

# The base tile's functional SDC with the output delays of one port dropped
BAD_CHECKS += check-handoff-sdc-bad
HANDOFF_BAD := $(BUILD)/checks/handoff_sdc_bad
check-handoff-sdc-bad: $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(HANDOFF_BAD)
	@awk -v port=msg_valid -f tests/cases/bad_handoff_sdc/drop_port_delay.awk \
	  $(HANDOFF)/base/eue_tile/eue_tile_func.sdc > $(HANDOFF_BAD)/eue_tile_func.sdc
	@$(call expect_miss,$(HANDOFF_CHECK) --case base/eue_tile=eue_tile --modes func \
	  --sdc $(HANDOFF_BAD)/eue_tile_func.sdc --work $(HANDOFF_BAD),unconstrained endpoints reported)
