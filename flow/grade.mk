# Speed grades, the low-power implementation, the spare-cell revision and the area recovery

# Each builds every level again in a folder of its own, from a patched copy of
# the sources, with its own period and settings. The 900 MHz grade takes the
# ECO revision's sources; the low-power implementation (lp) takes them with
# the SRAM clock gates of lp/rtl.patch, at the 800 MHz period. The spare-cell
# revision (sp) takes them with the revision ties of sp/rtl.patch, at the
# 800 MHz period, and places its spare cells in a stage of their own. The area
# recovery (ar) takes the ECO revision's sources unchanged, at the 800 MHz
# period, on smaller outlines.
GRADES := 900 lp sp ar
GRADE_DIR_900 := g900
GRADE_DIR_lp := lp
GRADE_DIR_sp := sp
GRADE_DIR_ar := ar
GRADE_SRC_900 := eco-src
GRADE_SRC_lp := lp-src
GRADE_SRC_sp := sp-src
GRADE_SRC_ar := eco-src
GRADE_RTL_900 = $(ECO_SRC)/rtl
GRADE_RTL_lp = $(LP_SRC)/rtl
GRADE_RTL_sp = $(SP_SRC)/rtl
GRADE_RTL_ar = $(ECO_SRC)/rtl
GRADE_PERIOD_900 := constraints/grade_900.sdc
GRADE_PERIOD_lp := constraints/grade_800.sdc
GRADE_PERIOD_sp := constraints/grade_800.sdc
GRADE_PERIOD_ar := constraints/grade_800.sdc
GRADE_MODELS_lp = $(LP_MODELS)
GRADE_MODELS_sp = $(SP_MODELS)
GRADE_PLACED_sp := 6_spare
GRADE_EQ_RTL_sp = $(BUILD)/sp/eco_tile.f
grade_build = build/$(GRADE_DIR_$(1))

# Each keeps the pins of the ECO revision's 800 MHz layouts
PIN_SOURCES_900 := eue_tile=build/eue_tile_eco/6_final.def eue_agg=build/eue_agg/6_final.def
PIN_SOURCES_lp := $(PIN_SOURCES_900)
PIN_SOURCES_sp := $(PIN_SOURCES_900)
PIN_SOURCES_ar := $(PIN_SOURCES_900)
pin_sources = $(foreach source,$(PIN_SOURCES_$(1)),PIN_SOURCE_$(source))
pin_source_files = $(foreach source,$(PIN_SOURCES_$(1)),$(lastword $(subst =, ,$(source))))
grade_make = $(MAKE) --no-print-directory GRADE=$(1) BUILD=$(call grade_build,$(1)) \
  GRADE_SDC=$(GRADE_PERIOD_$(1)) SYNTH_RTL_DIR=$(GRADE_RTL_$(1)) SYNTH_LIST_DIR=$(GRADE_RTL_$(1)) \
  ECO_SRC=$(ECO_SRC) LP_SRC=$(LP_SRC) SP_SRC=$(SP_SRC) $(call pin_sources,$(1)) \
  $(if $(GRADE_PLACED_$(1)),PLACED=$(GRADE_PLACED_$(1)))

.PHONY: $(addprefix grade-,$(GRADES))

# Every level to its GDS and views, such as make grade-900 or make grade-lp
$(addprefix grade-,$(GRADES)): grade-%: $$(GRADE_SRC_$$*) $$(call pin_source_files,$$*)
	$(call grade_make,$*) gds-eue_top $(foreach level,$(LAYOUT_LEVELS),views-$(level))

# Any level target, such as make g900-place-eue_tile or make lp-route-eue_agg
define grade_targets
$(GRADE_DIR_$(1))-%: $(GRADE_SRC_$(1)) $(call pin_source_files,$(1))
	$$(call grade_make,$(1)) $$*
endef
$(foreach grade,$(GRADES),$(eval $(call grade_targets,$(grade))))

# The own checks, with the level's own sources in the four-state run
# The checks find the sign-off reports by level, so a folder of links names
# the runs after the levels. FLAT_MARGINS_<grade> sets the flat timing's own bar.
FLAT_MARGINS_900 := FLAT_SETUP_MARGIN=0 FLAT_HOLD_MARGIN=0
FLAT_MARGINS_lp := FLAT_SETUP_MARGIN=10 FLAT_HOLD_MARGIN=5
FLAT_MARGINS_sp := $(FLAT_MARGINS_900)
FLAT_MARGINS_ar := FLAT_SETUP_MARGIN=10 FLAT_HOLD_MARGIN=3
# The area recovery holds its top to an aspect of 1.15 to 1.25, and its
# partitions' final layouts to 56% +-0.5 utilization
CHECK_FLAGS_ar := OUTLINE_FLAGS="--aspect 1.15 1.25"
FINAL_FLOORPLAN_ar := eue_tile eue_agg
define grade_checks
own-checks-$(1): $(GRADE_SRC_$(1))
	mkdir -p $(call grade_build,$(1))/signoff build/checks_$(1)
	$(foreach level,$(LAYOUT_LEVELS),ln -sfn ../../signoff/$(level)_$(1) $(call grade_build,$(1))/signoff/$(level);)
	sed 's|^rtl/|$(GRADE_RTL_$(1))/|' $(GRADE_RTL_$(1))/eue_top.f > build/checks_$(1)/eue_top.f
	$(if $(GRADE_MODELS_$(1)),printf '%s\n' $(GRADE_MODELS_$(1)) >> build/checks_$(1)/eue_top.f)
	$$(MAKE) own-checks CHECK_BUILD=$(call grade_build,$(1)) CHECK_SIGNOFF=$(call grade_build,$(1))/signoff \
	  CHECK_WORK=build/checks_$(1) FOURSTATE_RTL=build/checks_$(1)/eue_top.f GRADE_SDC=$(GRADE_PERIOD_$(1)) IR_BUILD=build \
	  $(FLAT_MARGINS_$(1)) $(CHECK_FLAGS_$(1))
	$(foreach level,$(LAYOUT_LEVELS),$(PYTHON) scripts/check_floorplan.py $(level) --build $(call grade_build,$(1)) --grade $(1) &&) true
	$(foreach level,$(FINAL_FLOORPLAN_$(1)),$(PYTHON) scripts/check_floorplan.py $(level) --build $(call grade_build,$(1)) --grade $(1) \
	  --final --def $(call grade_build,$(1))/$(level)/6_final.def &&) true

# The placed tile against the level's RTL, through its netlist. The spare-cell
# tile is proved against the ECO revision's RTL, with its spares placed.
equivalence-$(1): $(GRADE_SRC_$(1)) $(GRADE_EQ_RTL_$(1))
	$$(call grade_make,$(1)) equivalence-eue_tile EQ_NETLIST=$(or $(GRADE_PLACED_$(1)),6_place) \
	  EQ_RTL_LIST=$(or $(GRADE_EQ_RTL_$(1)),$(call grade_build,$(1))/eue_tile/eue_tile.f)

# The routed top against its own patched RTL, through its netlist
equivalence-top-$(1): $(GRADE_SRC_$(1))
	$$(call grade_make,$(1)) equivalence-eue_top EQ_NETLIST=6_final EQ_RTL_LIST=$(call grade_build,$(1))/eue_top/eue_top.f
endef
$(foreach grade,$(GRADES),$(eval $(call grade_checks,$(grade))))
.PHONY: $(addprefix own-checks-,$(GRADES)) $(addprefix equivalence-,$(GRADES)) $(addprefix equivalence-top-,$(GRADES))
