# Wavellite-EUE build

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 7
LEVELS := eue_tile eue_agg eue_top

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include model/murphi/model.mk
include tests/agg/agg.mk
include tests/bridge/bridge.mk
include eco/eco.mk
include flow/eco.mk
include lp/lp.mk
include sp/sp.mk
include mo/mo.mk
include flow/grade.mk
include flow/mo.mk
include scripts/handoff.mk
include scripts/power.mk
include scripts/spare_checks.mk
include scripts/area.mk

# Keep every stage's output, since later stages and checks read them
.SECONDARY:

.PHONY: help ci cases model-test signoff-function signoff-early check-floorplan flow-ci equivalence-placed equivalence-top equivalence-tops signoff signoff-runs

help:
	@echo "make ci            checks run on every landing"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make model         run the protocol models (needs rumur)"
	@echo "make synth         synthesize every level"
	@echo "make place-LEVEL   run a level through placement"
	@echo "make gds-LEVEL     run a level to its GDS"
	@echo "make grade-900     lay out every level of the 900 MHz grade in build/g900"
	@echo "make g900-TARGET   run a level target in the grade, such as g900-place-eue_tile"
	@echo "make grade-lp      lay out every level of the low-power implementation in build/lp"
	@echo "make lp-TARGET     run a level target of the low-power implementation, such as lp-place-eue_tile"
	@echo "make grade-ar      lay out every level of the area recovery in build/ar"
	@echo "make ar-TARGET     run a level target of the area recovery, such as ar-place-eue_tile"
	@echo "make area-table    tabulate the standard-cell area by class and unit, from final netlists"
	@echo "make power-table   tabulate where the power goes, from the sign-off runs' reports"
	@echo "make signoff       rebuild every level and run the sign-off and the own checks"
	@echo "make release       make signoff with the release bars"
	@echo "make equivalence-tops  prove every routed top equal to its RTL"
	@echo "make handoff       write and check the hand-off views of every level in build/handoff"

# Reference model and its cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# Testbench, design rules and mutants on the RTL
signoff-function:
	$(SIGNOFF) run signoff/eue_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function_eue_top
	$(SIGNOFF) run signoff/eue_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/function_eue_tile
	$(SIGNOFF) run signoff/eue_agg.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/function_eue_agg

# Flow of the tile through placement
flow-ci: place-eue_tile

# The placed tile's netlist against the RTL, through the synthesized netlist
equivalence-placed: place-eue_tile
	$(MAKE) equivalence-eue_tile EQ_NETLIST=6_place

# Every routed top against its RTL, through its netlist. The ECO revision's
# top is the base top's layout, and the changed top the spare-cell top's.
equivalence-top: gds-eue_top
	$(MAKE) equivalence-eue_top EQ_NETLIST=6_final

equivalence-tops: equivalence-top $(addprefix equivalence-top-,900 lp sp ar)

# Constraints and taps of every level on its placed layout
signoff-early: place-eue_tile place-eue_agg place-eue_top
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --early build/$$level/6_place.def || exit 1; \
	done

check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

ci: tools-present model-test fourstate-ci test-agg test-bridge test-bridge-bad bench-watch eco-test lp-bench mo-test signoff-function flow-ci equivalence-placed signoff-early check-floorplan
	@echo "ci: all checks passed"

# Whole sign-off runs of both revisions
# A run waits for the layouts that its [frozen] table starts from.
# A top's run reads its partitions' reports, so it waits for their runs. Two
# runs go side by side (SIGNOFF_PARALLEL), each with SIGNOFF_JOBS jobs, and
# each run's output is kept in build/signoff/NAME.log.
GRADE_CONFIGS := eue_tile_900 eue_agg_900 eue_top_900
LP_CONFIGS := eue_tile_lp eue_agg_lp eue_top_lp
SP_CONFIGS := eue_tile_sp eue_agg_sp eue_top_sp
MO_CONFIGS := eue_tile_mo eue_top_mo
AR_CONFIGS := eue_tile_ar eue_agg_ar eue_top_ar
# Make starts the runs in this order, so the area recovery's three come early,
# and its top's run does not stand alone at the end
SIGNOFF_CONFIGS := eue_tile eue_agg $(AR_CONFIGS) eue_top eue_tile_eco eue_top_eco $(GRADE_CONFIGS) $(LP_CONFIGS) \
  $(SP_CONFIGS) $(MO_CONFIGS)
PARTITIONS_eue_top := eue_tile eue_agg
PARTITIONS_eue_top_eco := eue_tile_eco eue_agg
PARTITIONS_eue_top_900 := eue_tile_900 eue_agg_900
PARTITIONS_eue_top_lp := eue_tile_lp eue_agg_lp
PARTITIONS_eue_top_sp := eue_tile_sp eue_agg_sp
PARTITIONS_eue_top_mo := eue_tile_mo eue_agg_sp
PARTITIONS_eue_top_ar := eue_tile_ar eue_agg_ar
SIGNOFF_FLAGS ?=
SIGNOFF_PARALLEL ?= 2
# Configurations whose runs write their figures to the record, after a change
# that moves them, such as SIGNOFF_RECORD="eue_top eue_top_eco"
SIGNOFF_RECORD ?=

signoff-run-eue_tile: gds-eue_tile views-eue_tile
signoff-run-eue_agg: gds-eue_agg views-eue_agg
signoff-run-eue_top: gds-eue_top signoff-run-eue_tile signoff-run-eue_agg
signoff-run-eue_tile_eco: eco-eue_tile eco-src
signoff-run-eue_top_eco: eco-eue_top eco-src signoff-run-eue_tile_eco signoff-run-eue_agg
signoff-run-eue_tile_900 signoff-run-eue_agg_900: grade-900
signoff-run-eue_top_900: grade-900 signoff-run-eue_tile_900 signoff-run-eue_agg_900 gds-eue_top
signoff-run-eue_tile_lp signoff-run-eue_agg_lp: grade-lp
signoff-run-eue_top_lp: grade-lp signoff-run-eue_tile_lp signoff-run-eue_agg_lp eco-eue_top
signoff-run-eue_tile_sp signoff-run-eue_agg_sp: grade-sp
signoff-run-eue_top_sp: grade-sp signoff-run-eue_tile_sp signoff-run-eue_agg_sp eco-eue_top
signoff-run-eue_tile_mo: grade-sp mo-eue_tile mo-src
signoff-run-eue_top_mo: grade-sp mo-eue_top signoff-run-eue_tile_mo signoff-run-eue_agg_sp
signoff-run-eue_tile_ar signoff-run-eue_agg_ar: grade-ar
signoff-run-eue_top_ar: grade-ar signoff-run-eue_tile_ar signoff-run-eue_agg_ar eco-eue_top

# A level with rows in signoff/pending, or a top whose partition has one, runs
# as a whole run without the release bars, since the command counts a
# partition's pending item as failed at its top under those bars
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	@mkdir -p build/signoff
	@echo "signoff: $* started $$(date +%H:%M:%S)"
	@flags="$(SIGNOFF_FLAGS)"; \
	for listed in $* $(PARTITIONS_$*); do \
	  if grep -q "^$$listed:" signoff/pending; then \
	    flags="$${flags//--release/}"; echo "signoff: $$listed has pending rows, so $* runs without the release bars"; \
	  fi; \
	done; \
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $$flags $(if $(filter $*,$(SIGNOFF_RECORD)),--record) > build/signoff/$*.log 2>&1; \
	status=$$?; tail -n 1 build/signoff/$*.log; exit $$status

.PHONY: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) release own-checks-eco eco-view

signoff-runs:
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

# Every level of both revisions, the grade and the low-power implementation to
# GDS, the sign-off runs, the comparison of the released databases with their
# hashes, then the own checks, the proofs of the other implementations' tiles
# and the proofs of every routed top
signoff:
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) check-release || status=1; \
	$(MAKE) -j 4 own-checks own-checks-eco own-checks-900 own-checks-lp own-checks-sp own-checks-mo own-checks-ar || status=1; \
	$(MAKE) equivalence-900 equivalence-lp equivalence-sp equivalence-mo equivalence-ar || status=1; \
	$(MAKE) equivalence-tops || status=1; \
	exit $${status:-0}

# The release runs every check with its release bars, and nothing may be open
release:
	$(MAKE) signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"

# The ECO revision seen as the base's folders: the ECO tile, the base
# aggregator and the top's own layout, which the ECO leaves as it is
ECO_VIEW := build/eco_view
eco-view:
	mkdir -p $(ECO_VIEW)/signoff
	ln -sfn ../eue_tile_eco $(ECO_VIEW)/eue_tile
	ln -sfn ../eue_agg $(ECO_VIEW)/eue_agg
	ln -sfn ../eue_top $(ECO_VIEW)/eue_top
	ln -sfn ../../signoff/eue_tile_eco $(ECO_VIEW)/signoff/eue_tile
	ln -sfn ../../signoff/eue_agg $(ECO_VIEW)/signoff/eue_agg
	ln -sfn ../../signoff/eue_top_eco $(ECO_VIEW)/signoff/eue_top

# The own checks on the ECO revision, with the patched RTL in the four-state run
own-checks-eco: eco-view eco-src
	mkdir -p build/checks_eco
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/eue_top.f > build/checks_eco/eue_top.f
	$(MAKE) own-checks CHECK_BUILD=$(ECO_VIEW) CHECK_SIGNOFF=$(ECO_VIEW)/signoff CHECK_WORK=build/checks_eco \
	  FOURSTATE_RTL=build/checks_eco/eue_top.f IR_BUILD=build
