# Tool commands

THREADS := 8

# Check that a tool is installed
require = @command -v $(1) >/dev/null || { echo "$(1) is not installed"; exit 1; }

# Synthesis
SYNTH_TOOL := gatesyn
SYNTHESIZE = $(SYNTH_GRADE_ENV) gatesyn tools/synth.tcl $(TOP) $(SYNTH_DIR) $(SDC_FILE) $(RTL_FILES)

# Cells for the 1,500 MHz grade
# The updated kit's Liberty has no banned cell, so no step can map one. The list bars only what the
# back end can't take, and every step that sizes cells applies it.
ifeq ($(GRADE),1500)
# High effort takes a few minutes more, for 397 um2 less at synthesis and 329 um2 less after layout (run W3)
SYNTH_OPTIONS ?= -effort high
GRADE_DONT_USE := SDF* ICG* DFFHQx4* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL*
SYNTH_GRADE_ENV = SYNTH_DONT_USE="$(GRADE_DONT_USE)" SYNTH_CLOCK_GATE=ICGx2_ASAP7_75t_R SYNTH_OPTIONS="$(SYNTH_OPTIONS)"
# Hold repair in the layout pads only the ends that miss the margin
export REPAIR_HOLD_ARGS := -hold_missed_only
# The final report reads wires extracted by the open extractor, as the ECO does
export FINAL_EXTRACT = openroad -no_init -no_splash -threads $(THREADS) -exit $(abspath eco/extract.tcl)
endif

# Simulation of the testbench
SIM_TOOL := poppy
SIMULATE = tclsh tools/bench.tcl $(DESIGN_JSON) $(SIM_DIR)

# Equivalence
EQUIV_TOOL := eqcheck
PROVE = tclsh tools/eqcheck.tcl $(DESIGN_JSON)

# Layout through the stock flow
# The router takes the synthesized netlist as given. Marking the flow's own synthesis
# results as old (-o) keeps each call from synthesizing again. DONT_USE_CELLS goes on the
# command line because the platform sets it, and it adds the flops without a scan twin.
PNR_TOOL := laypnr

FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
ifeq ($(GRADE),1500)
FLOW_DONT_USE := $(GRADE_DONT_USE)
endif
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(shell command -v laypnr) \
  SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  CTS_ARGS="$(CTS_OPTIONS)" \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Clock tree options
# -max_skew keeps the tree builder from spending skew on timing, which would move the port registers
# off the mean arrival. -max_slew at the slow corner leaves room under the typical-corner limit.
CTS_OPTIONS := -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 60

# Hand-off views
# The router writes them, since OpenROAD cannot read the router's databases.
VIEW_TOOL := laypnr
VIEW_SHELL = laypnr -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# ECO on the routed database
# Repair moves no cell that it does not change and rebuilds no logic. Hold repair pads only the ends
# that miss the margin, since by default it also pads ends that meet it narrowly.
ECO_TOOL := laypnr
ECO_THREADS := 4
RUN_ECO = laypnr -exit -no_splash -threads $(ECO_THREADS) eco/eco.tcl
ECO_REPAIR_ARGS := -skip_cell_moves -skip_placing_again -skip_remap
ECO_HOLD_ARGS := -hold_missed_only
