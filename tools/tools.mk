# Tool commands and their rules

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow

THREADS := 4

LEVELS := eue_tile eue_agg eue_top

# Synthesis settings
SYNTH_VT := RVT LVT SLVT
SYNTH_VT_LEF := R L SL
SYNTH_EFFORT := medium
SYNTH_BOXES_eue_top := eue_tile eue_agg

# Time the partitions at the top by their slow views, routed or else placed,
# once their layouts have written them
partition_view = $(firstword $(wildcard build/$(1)/views/$(1)_slow.lib build/$(1)/$(1)_slow.lib))
SYNTH_LIBS_eue_top = $(call partition_view,eue_tile) $(call partition_view,eue_agg)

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

$(addprefix synth-,$(LEVELS)): synth-%: build/%/1_synth.v

# Synthesize a level when the hash of its inputs differs from the one stored
# beside its netlist. Dates are no guide here, since a checkout sets them all.
build/%/1_synth.v: FORCE
	@GATESYN=$(GATESYN) FLOW_HOME=$(FLOW_HOME) SYNTH_THREADS=$(THREADS) SYNTH_VT="$(SYNTH_VT)" \
	  SYNTH_VT_LEF="$(SYNTH_VT_LEF)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_BOXES="$(SYNTH_BOXES_$*)" \
	  SYNTH_EXTRA_LIBS="$(SYNTH_LIBS_$*)" tools/synth.sh $*

# Equivalence of a level's netlist with its RTL
EQ_NETLIST ?= 1_synth
EQ_BUDGET_S ?= 3600
EQ_CLOCKS_eue_tile := clk
EQ_CLOCKS_eue_agg := clk
EQ_CLOCKS_eue_top := clk pclk
EQ_RESET_eue_tile := rst_n: 0
EQ_RESET_eue_agg := rst_n: 0
EQ_RESET_eue_top := rst_n: 0, presetn: 0

$(addprefix equivalence-,$(LEVELS)): equivalence-%: build/%/1_synth.v
	@GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) EQ_THREADS=$(THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) EQ_RESET="$(EQ_RESET_$*)" \
	  tools/eqcheck.sh $* build/$*/$(EQ_NETLIST).v "$(EQ_CLOCKS_$*)" "$(SYNTH_BOXES_$*)" $(CELL_LIBS) $(MACRO_LIBS)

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
