# Wavellite-EUE build

SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
LEVELS := eue_tile eue_agg eue_top

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include model/murphi/model.mk
include tests/agg/agg.mk
include eco/eco.mk
include flow/eco.mk

# Keep every stage's output, since later stages and checks read them
.SECONDARY:

.PHONY: help ci cases model-test signoff-function signoff-early check-floorplan flow-ci equivalence-placed signoff signoff-runs handoff

help:
	@echo "make ci            checks run on every landing"
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make model         run the protocol models (needs rumur)"
	@echo "make synth         synthesize every level"
	@echo "make place-LEVEL   run a level through placement"
	@echo "make gds-LEVEL     run a level to its GDS"
	@echo "make signoff       rebuild every level and run the sign-off and the own checks"
	@echo "make handoff       collect the hand-off views of every level in build/handoff"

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

# Constraints and taps of every level on its placed layout
signoff-early: place-eue_tile place-eue_agg place-eue_top
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --early build/$$level/6_place.def || exit 1; \
	done

check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

ci: tools-present model-test test-agg signoff-function flow-ci equivalence-placed signoff-early check-floorplan
	@echo "ci: all checks passed"

# Every level to GDS, then the sign-off of each level and the own checks
signoff-runs: gds-eue_tile views-eue_tile gds-eue_agg views-eue_agg gds-eue_top
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) || status=1; \
	done; exit $${status:-0}

signoff: signoff-runs
	$(MAKE) own-checks

# Hand-off views: GDS, netlist, SPEF and SDC of every level, LEF and Liberty of the partitions
HANDOFF_FILES = 6_final.gds 6_final.v 6_final.spef 6_final.sdc

handoff: gds-eue_tile views-eue_tile gds-eue_agg views-eue_agg gds-eue_top
	for level in $(LEVELS); do \
	  mkdir -p build/handoff/$$level; \
	  for file in $(HANDOFF_FILES); do \
	    cp build/$$level/$$file build/handoff/$$level/$$level.$${file#6_final.} || exit 1; \
	  done; \
	done
	for level in eue_tile eue_agg; do \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib build/handoff/$$level/ || exit 1; \
	done
	@echo "handoff: views in build/handoff"
