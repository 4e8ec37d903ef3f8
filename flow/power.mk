# WORKLOAD ACTIVITY
# The workload test on a gate-level netlist, in four states with the kit's cell and macro models. The simulator
# writes the toggles of every net of the block as SAIF, from ACTIVITY_FROM (ps) to the end of the test. The
# default is the whole run of the low-power derivative's routed netlist.
.PHONY: activity power-report check-power-report-bad

ACTIVITY ?= build/activity
ACTIVITY_FROM ?= 0
POWER_NETLIST ?= $(LOW_POWER_BUILD)/7_final.v
POWER_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
POWER_MEMORIES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
POWER_MEMORY_MODELS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
    RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
activity $(ACTIVITY)/workload.saif: THREADS = 4

$(ACTIVITY)/workload.saif: tb/fap_tb.sv $(POWER_NETLIST)
	@mkdir -p $(@D)
	$(call ACTIVITY_SIM,$@.part,fap_tb.dut,$(ACTIVITY_FROM),$(ACTIVITY)/work) --top fap_tb +test=workload \
	    tb/fap_tb.sv $(POWER_NETLIST) $(POWER_CELLS)/sg13g2_stdcell.v $(POWER_CELLS)/sg13g2_udp.v \
	    $(foreach model,$(POWER_MEMORY_MODELS),$(POWER_MEMORIES)/$(model).v) > $(ACTIVITY)/workload.log 2>&1
	grep -q "^BENCH PASS" $(ACTIVITY)/workload.log || { grep -m 5 "ERROR\|BENCH" $(ACTIVITY)/workload.log; exit 1; }
	grep -q "(NET" $@.part || { echo "activity: $@.part holds no nets"; exit 1; }
	mv $@.part $@

activity: $(ACTIVITY)/workload.saif

# POWER REPORT
# The typical corner on a saved stage database, with a SPEF for a routed one and the estimate from placement
# without. The default is the low-power derivative's routed layout with the slow extraction, the larger of the
# flow's two, since the flow extracts no typical corner.
POWER_DB ?= $(LOW_POWER_BUILD)/7_final.odb
POWER_SPEF ?= $(LOW_POWER_BUILD)/7_final_slow.spef
POWER_SETTINGS ?= $(LOW_POWER_SETTINGS)
POWER_SAIF ?= $(ACTIVITY)/workload.saif
POWER_SAIF_SCOPE ?= fap_tb/dut
POWER_OUT ?= build/power-report
POWER_NAME ?= $(basename $(notdir $(POWER_DB)))
power-report check-power-report-bad: THREADS = 4

# $(call power_report,SAIF,NAME): the report on POWER_DB with activity from SAIF, into POWER_OUT/NAME.txt
power_report = mkdir -p $(POWER_OUT) && FLOW_DERIVATIVE="$(POWER_SETTINGS)" POWER_DB=$(POWER_DB) \
    POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(1) POWER_SAIF_SCOPE=$(POWER_SAIF_SCOPE) POWER_REPORT=$(POWER_OUT)/$(2).txt \
    $(ROUTER) flow/power_stage.tcl > $(POWER_OUT)/$(2).log 2>&1 || { grep "power report" $(POWER_OUT)/$(2).log; exit 1; }

power-report: $(POWER_SAIF)
	$(call power_report,$(POWER_SAIF),$(POWER_NAME))
	cat $(POWER_OUT)/$(POWER_NAME).txt

# A SAIF of the RTL's nets finds almost no net of the routed netlist, and the report must stop.
check-power-report-bad:
	checks/expect_failure.sh tests/cases/power_report_bad/expected.txt -- \
	    bash -c '$(call power_report,tests/cases/power_report_bad/rtl_nets.saif,bad_nets)'
