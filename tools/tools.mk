# Commands of each step. The rest of the build names only these variables.

THREADS ?= 8

# synthesis: SYNTHESIZE TOP OUT_DIR SDC SOURCES...
SYNTHESIZE = gatesyn tools/synth.tcl

# layout stages: ROUTER SCRIPT
ROUTER = laypnr -exit -no_splash -threads $(THREADS)

# equivalence: reference from the RTL, then the job
REFERENCE = gatesyn ref --threads $(THREADS)
EQUIVALENCE = eqcheck --config

# revision C: the RTL's macro, for its synthesis and its reference
REVISION_C_DEFINES := FAP_NO_PEAK_IRQ=1
SYNTHESIZE_REVISION_C = SYNTH_DEFINES="$(REVISION_C_DEFINES)" $(SYNTHESIZE)
REFERENCE_REVISION_C = $(REFERENCE) $(foreach define,$(REVISION_C_DEFINES),-D $(define))

TOOL_VERSIONS = gatesyn --version; laypnr --version; eqcheck --version; poppy --version

# workload activity: $(call ACTIVITY_SIM,SAIF,SCOPE,FROM_PS,WORK_DIR) --top TOP SOURCES... +PLUSARGS
# A gate-level netlist runs from X, with the cell models' delays and timing checks off.
ACTIVITY_SIM = poppy sim --seed 1 --timescale 1ns/1ps -nospecify +notimingchecks --threads $(THREADS) \
    --build-threads $(THREADS) --cache $(4) --activity $(1) --activity-scope $(2) --activity-from $(3)

# clock tree: options of the router's own tree builder, passed to flow/cts.tcl. The skew bound keeps the builder
# from spending skew on data paths (runs/006-clock-tree.rst).
export CTS_ARGS := -max_skew 0.15

# The low-power derivative's tree builder is also kept from delaying the aclk gate's own tree for hold, which left
# aclk 0.9 ns behind clk; the flow hangs that gate on the tree by its measured arrival instead.
LOW_POWER_CTS_ARGS := -max_skew 0.15 -no_tree_balance
