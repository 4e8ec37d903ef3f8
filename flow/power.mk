# WORKLOAD ACTIVITY
# The workload test on a gate-level netlist, with every net's toggles written as SAIF. The placed netlist has the
# clock gates and scan but no tree buffers, which the power report fills in from the gates above them.
.PHONY: activity power-report check-power-report-bad

POWER_NETLIST ?= build/compact/4_place.v
ACTIVITY := build/activity
POWER_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_MEMORIES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_MEMORY_MODELS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
    RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal

# Cell functions come from the typical Liberty. It has no model of the gating cell, so the bench's own is used.
$(ACTIVITY)/cells.v: $(POWER_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(ACTIVITY)/cells.log 2>&1

# The trace keeps names that begin with an underscore, which most of the netlist's nets do.
$(ACTIVITY)/obj/Vpower_activity: flow/power_activity.vlt flow/power_activity.sv tb/fap_tb.sv tb/sg13g2_slgcp_1.sv $(ACTIVITY)/cells.v $(POWER_NETLIST)
	verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    --timescale 1ns/1ps -O1 -j 4 --x-initial unique --x-assign unique --top power_activity -Mdir $(@D) \
	    flow/power_activity.vlt flow/power_activity.sv tb/fap_tb.sv tb/sg13g2_slgcp_1.sv $(ACTIVITY)/cells.v $(POWER_NETLIST) \
	    $(foreach model,$(POWER_MEMORY_MODELS),$(POWER_MEMORIES)/$(model).v) > $(ACTIVITY)/build.log 2>&1

# The whole workload run, from reset to the last result, as sign-off takes it. Every register and latch starts at
# zero, its reset value: the cell models take the reset on an edge only, and a random start left the registers
# behind closed gates unreset, so the bench failed.
$(ACTIVITY)/workload.saif: $(ACTIVITY)/obj/Vpower_activity
	$< +test=workload +saif=$@.part +verilator+rand+reset+0 > $(ACTIVITY)/workload.log
	grep -q "^BENCH PASS" $(ACTIVITY)/workload.log
	grep -q "(NET" $@.part || { echo "activity: $@.part holds no nets"; exit 1; }
	mv $@.part $@

activity: $(ACTIVITY)/workload.saif

# POWER REPORT
# The typical corner on a saved stage database: placement estimates by default, a SPEF for a routed one.
POWER_DB ?= build/compact/5_cts.odb
POWER_SPEF ?=
POWER_SETTINGS ?= flow/compact.tcl
POWER_SAIF ?= $(ACTIVITY)/workload.saif
POWER_SAIF_SCOPE ?= power_activity/bench/dut
POWER_OUT ?= build/power-report
POWER_NAME ?= $(basename $(notdir $(POWER_DB)))
power-report check-power-report-bad: THREADS = 4

# $(call power_report,SCOPE,NAME): the report on POWER_DB with the SAIF read at SCOPE, into POWER_OUT/NAME.txt
power_report = mkdir -p $(POWER_OUT) && FLOW_DERIVATIVE=$(POWER_SETTINGS) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
    POWER_SAIF=$(POWER_SAIF) POWER_SAIF_SCOPE=$(1) POWER_REPORT=$(POWER_OUT)/$(2).txt \
    $(ROUTER) flow/power_stage.tcl > $(POWER_OUT)/$(2).log 2>&1 || { grep "power report" $(POWER_OUT)/$(2).log; exit 1; }

power-report: $(POWER_SAIF)
	$(call power_report,$(POWER_SAIF_SCOPE),$(POWER_NAME))
	cat $(POWER_OUT)/$(POWER_NAME).txt

# A SAIF read at the scope of the bench without its wrapper annotates no pin, and the report must stop.
check-power-report-bad: $(POWER_SAIF)
	checks/expect_failure.sh tests/cases/power_report_bad/expected.txt -- \
	    bash -c '$(call power_report,$(shell cat tests/cases/power_report_bad/scope),bad_scope)'
