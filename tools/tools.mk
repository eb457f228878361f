# Tool commands and their rules

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow

THREADS := 4
BUILD ?= build
GRADE_SDC ?= constraints/grade_800.sdc

LEVELS := eue_tile eue_agg eue_top

# Synthesis settings
SYNTH_VT := RVT LVT SLVT
SYNTH_VT_LEF := R L SL
SYNTH_EFFORT := medium
SYNTH_BOXES_eue_top := eue_tile eue_agg
SYNTH_CLOCK_GATING :=
SYNTH_DONT_USE :=

# A speed grade's own settings
ifneq ($(GRADE),)
include tools/grade_$(GRADE).mk
endif

# The top is synthesized after its partitions' final layouts, and times
# them by their slow views. Taking whichever views happened to exist made the
# top's netlist depend on the order in which make ran the levels.
SYNTH_LIBS_eue_top = $(BUILD)/eue_tile/views/eue_tile_slow.lib $(BUILD)/eue_agg/views/eue_agg_slow.lib
$(BUILD)/eue_top/1_synth.v: $(SYNTH_LIBS_eue_top)

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,$(SYNTH_VT),\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram_256x128,$(LIB_DIR)/$(macro).lib)

.PHONY: synth $(addprefix synth-,$(LEVELS)) $(addprefix equivalence-,$(LEVELS)) tools-present FORCE

synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/1_synth.v

# Synthesize a level when the hash of its inputs differs from the one stored
# beside its netlist. Dates are no guide here, since a checkout sets them all.
# SYNTH_RTL_DIR points the file list into a patched copy of the sources, and
# SYNTH_LIST_DIR takes the list from that copy where the patch adds a file.
SYNTH_RTL_DIR ?=
SYNTH_LIST_DIR ?= rtl
synth_file_list = $(if $(SYNTH_RTL_DIR),$(BUILD)/$(1)/$(1).f,rtl/$(1).f)
$(BUILD)/%/1_synth.v: FORCE
	@mkdir -p $(BUILD)/$*
	@$(if $(SYNTH_RTL_DIR),sed 's|^rtl/|$(SYNTH_RTL_DIR)/|' $(SYNTH_LIST_DIR)/$*.f > $(BUILD)/$*/$*.f)
	@GATESYN=$(GATESYN) FLOW_HOME=$(FLOW_HOME) SYNTH_THREADS=$(THREADS) SYNTH_VT="$(SYNTH_VT)" \
	  SYNTH_VT_LEF="$(SYNTH_VT_LEF)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_BOXES="$(SYNTH_BOXES_$*)" SYNTH_CLOCK_GATING="$(SYNTH_CLOCK_GATING)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_EXTRA_LIBS="$(SYNTH_LIBS_$*)" SYNTH_OUT=$(BUILD)/$* SYNTH_SDC="$(GRADE_SDC) constraints/$*_func.sdc" \
	  SYNTH_FILE_LIST=$(call synth_file_list,$*) tools/synth.sh $*

# Equivalence of a level's netlist with its RTL, through the synthesized
# netlist. EQ_NETLIST is a name in the level's build folder or a path.
EQ_NETLIST ?= 1_synth
EQ_RTL_LIST ?=
EQ_SYNTH ?=
EQ_STAGES ?=
EQ_SPARE_PAIRS ?=
EQ_BUDGET_S ?= 180
EQ_CLOCKS_eue_tile := clk
EQ_CLOCKS_eue_agg := clk
EQ_CLOCKS_eue_top := clk pclk

eq_netlist = $(if $(findstring /,$(EQ_NETLIST)),$(EQ_NETLIST),$(BUILD)/$(1)/$(EQ_NETLIST).v)
eq_synth = $(or $(EQ_SYNTH),$(BUILD)/$(1)/1_synth.v)
eq_run = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) \
  EQ_CLOCKS="$(EQ_CLOCKS_$(1))" EQ_BOXES="$(SYNTH_BOXES_$(1))" EQ_STAGES=$(EQ_STAGES) EQ_SPARE_PAIRS=$(EQ_SPARE_PAIRS) \
  tools/eqcheck.sh $(1) $(or $(EQ_RTL_LIST),rtl/$(1).f) $(call eq_synth,$(1)) $(2) $(CELL_LIBS) $(MACRO_LIBS)

$(addprefix equivalence-,$(LEVELS)): equivalence-%: $(or $(EQ_SYNTH),$(BUILD)/%/1_synth.v)
	@$(call eq_run,$*,$(call eq_netlist,$*))

# The placed tile with one gate changed must fail with a counterexample
EQ_BAD_NETLIST = $(BUILD)/eue_tile/bad_equivalence/6_place_one_gate.v

.PHONY: equivalence-bad
equivalence-bad:
	@mkdir -p $(dir $(EQ_BAD_NETLIST))
	@awk -f tests/cases/bad_equivalence/one_gate.awk $(BUILD)/eue_tile/6_place.v > $(EQ_BAD_NETLIST)
	@output=$$($(call eq_run,eue_tile,$(EQ_BAD_NETLIST)) 2>&1); status=$$?; echo "$$output"; \
	if [ $$status -ne 1 ] || ! echo "$$output" | grep -q 'step B: exit 1 .* counterexample in'; then \
	  echo "eqcheck: the proof did not fail on the changed gate with a counterexample (exit $$status)"; exit 1; \
	fi; \
	echo "eqcheck: the proof fails on the changed gate, as it must"

# The routed top with one gate changed must fail in the same way
EQ_TOP_BAD_NETLIST = $(BUILD)/eue_top/bad_equivalence/6_final_one_gate.v

.PHONY: equivalence-top-bad
equivalence-top-bad:
	@mkdir -p $(dir $(EQ_TOP_BAD_NETLIST))
	@awk -f tests/cases/bad_equivalence/one_gate.awk $(BUILD)/eue_top/6_final.v > $(EQ_TOP_BAD_NETLIST)
	@output=$$($(call eq_run,eue_top,$(EQ_TOP_BAD_NETLIST)) 2>&1); status=$$?; echo "$$output"; \
	if [ $$status -ne 1 ] || ! echo "$$output" | grep -q 'step B: exit 1 .* counterexample in'; then \
	  echo "eqcheck: the top's proof did not fail on the changed gate with a counterexample (exit $$status)"; exit 1; \
	fi; \
	echo "eqcheck: the top's proof fails on the changed gate, as it must"

FORCE:

# Testbench runs in the simulator
BENCH_RUNS := workload backpressure counts saturation apb_errors reset_core reset_apb reset_both \
  scan_start ordering iterations random

.PHONY: bench-sim
bench-sim:
	@for run in $(BENCH_RUNS); do \
	  $(POPPY) sim -f tb/bench.f --top eue_tb --seed 1 +test=$$run +period_ns=1.25 > build/bench-sim-$$run.log 2>&1; \
	  grep -E 'FIGURE|BENCH' build/bench-sim-$$run.log | sed "s/^/bench-sim: test=$$run: /"; \
	  tail -n 5 build/bench-sim-$$run.log | grep -q '^BENCH PASS' || { echo "bench-sim: test=$$run failed"; exit 1; }; \
	done

# Check that the machine has the tools, which no registry serves
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool >/dev/null 2>&1 || { echo "tools: $$tool is not installed on this machine"; exit 1; }; \
	done
	@echo "tools: synthesis, layout, simulation and equivalence tools present"
