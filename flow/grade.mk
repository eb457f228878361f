# Speed grades of the ECO revision

# Each grade builds every level again in a folder of its own, from the ECO
# revision's sources, with its own period and settings.
GRADES := 900
GRADE_RTL_900 = $(ECO_SRC)/rtl
grade_build = build/g$(1)

# A grade keeps the pins of the 800 MHz layouts
PIN_SOURCES_900 := eue_tile=build/eue_tile_eco/6_final.def eue_agg=build/eue_agg/6_final.def
pin_sources = $(foreach source,$(PIN_SOURCES_$(1)),PIN_SOURCE_$(source))
grade_make = $(MAKE) --no-print-directory GRADE=$(1) BUILD=$(call grade_build,$(1)) \
  GRADE_SDC=constraints/grade_$(1).sdc SYNTH_RTL_DIR=$(GRADE_RTL_$(1)) ECO_SRC=$(ECO_SRC) $(call pin_sources,$(1))

.PHONY: $(addprefix grade-,$(GRADES))

# Every level of a grade to its GDS and views, such as make grade-900
$(addprefix grade-,$(GRADES)): grade-%: eco-src $$(foreach source,$$(PIN_SOURCES_$$*),$$(lastword $$(subst =, ,$$(source))))
	$(call grade_make,$*) gds-eue_top $(foreach level,$(LAYOUT_LEVELS),views-$(level))

# Any level target of a grade, such as make g900-place-eue_tile
define grade_targets
g$(1)-%: eco-src $(foreach source,$(PIN_SOURCES_$(1)),$(lastword $(subst =, ,$(source))))
	$$(call grade_make,$(1)) $$*
endef
$(foreach grade,$(GRADES),$(eval $(call grade_targets,$(grade))))

# The own checks on a grade, with the ECO revision's RTL in the four-state run
# The checks find the sign-off reports by level, so a folder of links names
# the grade's runs after the levels.
define grade_checks
own-checks-$(1): eco-src
	mkdir -p $(call grade_build,$(1))/signoff build/checks_$(1)
	$(foreach level,$(LAYOUT_LEVELS),ln -sfn ../../signoff/$(level)_$(1) $(call grade_build,$(1))/signoff/$(level);)
	sed 's|^rtl/|$$(ECO_SRC)/rtl/|' rtl/eue_top.f > build/checks_$(1)/eue_top.f
	$$(MAKE) own-checks CHECK_BUILD=$(call grade_build,$(1)) CHECK_SIGNOFF=$(call grade_build,$(1))/signoff \
	  CHECK_WORK=build/checks_$(1) FOURSTATE_RTL=build/checks_$(1)/eue_top.f GRADE_SDC=constraints/grade_$(1).sdc IR_BUILD=build
	$(foreach level,$(LAYOUT_LEVELS),$(PYTHON) scripts/check_floorplan.py $(level) --build $(call grade_build,$(1)) &&) true

# The grade's placed tile against the ECO revision's RTL, through its netlist
equivalence-$(1): eco-src
	$$(call grade_make,$(1)) equivalence-eue_tile EQ_NETLIST=6_place EQ_RTL_LIST=$(call grade_build,$(1))/eue_tile/eue_tile.f
endef
$(foreach grade,$(GRADES),$(eval $(call grade_checks,$(grade))))
.PHONY: $(addprefix own-checks-,$(GRADES)) $(addprefix equivalence-,$(GRADES))

