include tools/checks.mk

BUILD ?= build/flow
ECO_BUILD ?= build/revb
CHECKS := build/checks

# The checks import the floorplan check's readers, and leave no compiled copies in the tree.
export PYTHONDONTWRITEBYTECODE := 1

# Inputs of the checks, by default the flow's own files of each stage
SCAN_NETLIST ?= $(BUILD)/4_place.v
PLACED_DEF ?= $(BUILD)/4_place.def
CLOCK_DB ?= $(BUILD)/5_cts.odb
CLOCK_SPEF ?=
ROUTED_DB ?= $(BUILD)/7_final.odb
ROUTED_SPEF ?= $(BUILD)/7_final.spef
HOLD_DEF ?= $(BUILD)/7_final.def
HOLD_BEFORE ?=

.PHONY: check-macro-window-bad checks-compact check-flow-compact checks-low-power check-flow-low-power checks checks-bad check-flow check-flow-bad check-assertions check-assertions-bad check-scan check-reset check-clock check-hold-area check-eco-forecast check-density check-grid checks-eco check-flow-eco check-views \
        check-views-bad check-flow-eco-bad check-grid-bad check-scan-bad check-reset-bad check-clock-bad clock-compare \
        check-clock-compare-bad check-hold-area-bad check-eco-forecast-bad check-density-bad check-calibration-bad \
        checks-spare check-flow-spare check-spare-reach check-spare-reach-bad checks-revc check-flow-revc

checks: check-assertions check-flow check-scan check-reset check-clock check-hold-area check-eco-forecast check-density \
        check-reset-paths
checks-bad: check-assertions-bad check-flow-bad check-scan-bad check-reset-bad check-clock-bad check-clock-compare-bad \
            check-hold-area-bad check-eco-forecast-bad check-density-bad check-grid-bad check-flow-eco-bad check-views-bad \
            check-calibration-bad check-spare-reach-bad check-nopeak-mutants-bad check-one-lane-bad \
            check-reset-paths-bad check-dc-peak-bad

check-clock check-eco-forecast check-clock-bad check-macro-window-bad: THREADS = 4

# SCAN FLUSH
check-scan:
	THREADS=4 checks/scan_flush.sh $(SCAN_NETLIST) $(CHECKS)/scan

check-scan-bad:
	checks/expect_failure.sh tests/cases/scan_flush_bad/expected.txt -- \
	    checks/scan_flush.sh tests/cases/scan_flush_bad/netlist.v $(CHECKS)/scan_bad
	checks/expect_failure.sh tests/cases/scan_flush_bad/expected_broken.txt -- \
	    python3 checks/scan_chains.py tests/cases/scan_flush_bad/broken.v

# FOUR-STATE RESET
check-reset:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" checks/reset_check.sh $(CHECKS)/reset

check-reset-bad:
	checks/expect_failure.sh tests/cases/reset_check_bad/expected.txt -- \
	    env FOUR_STATE_SIM="$(FOUR_STATE_SIM)" checks/reset_check.sh $(CHECKS)/reset_bad tests/cases/reset_check_bad/edit.sed

# CLOCK TREE
check-clock:
	ROUTER="$(ROUTER)" CHECK_SPEF=$(CLOCK_SPEF) checks/corners.sh "clock report" checks/clock_report.tcl $(CLOCK_DB) $(CHECKS)/clock

check-clock-bad:
	checks/expect_failure.sh tests/cases/clock_report_bad/expected.txt -- \
	    env ROUTER="$(ROUTER)" CHECK_SDC=tests/cases/clock_report_bad/clock.sdc \
	    checks/corners.sh "clock report" checks/clock_report.tcl tests/cases/clock_report_bad/placed.def $(CHECKS)/clock_bad

# The two derivatives' clock trees side by side, after checks-compact and checks-low-power.
clock-compare:
	python3 checks/clock_compare.py --layout compact build/checks-compact/clock \
	    --layout "low power" build/checks-low-power/clock --out build/checks-low-power/clock_compare.rst

check-clock-compare-bad:
	checks/expect_failure.sh tests/cases/clock_compare_bad/expected.txt -- \
	    python3 checks/clock_compare.py --layout good tests/cases/clock_compare_bad/good \
	    --layout bad tests/cases/clock_compare_bad/bad --out $(CHECKS)/clock_compare_bad.rst

# MACRO WINDOW STOP
# The low-power derivative's repair stage on its own routed database, with a macro window that no tree net meets:
# the stage must stop. It reroutes the whole repair, so it stays out of checks-bad.
MACRO_WINDOW_BAD := $(CHECKS)/macro_window_bad
check-macro-window-bad:
	rm -rf $(MACRO_WINDOW_BAD) && mkdir -p $(MACRO_WINDOW_BAD)
	cp $(LOW_POWER_BUILD)/6_route.odb $(MACRO_WINDOW_BAD)/
	checks/expect_failure.sh tests/cases/macro_window_bad/expected.txt -- \
	    env FLOW_BUILD=$(MACRO_WINDOW_BAD) FLOW_DERIVATIVE="$(LOW_POWER_SETTINGS) tests/cases/macro_window_bad/settings.tcl" \
	    $(ROUTER) flow/repair.tcl

# HOLD BUFFERS
check-hold-area:
	python3 checks/hold_area.py --def $(HOLD_DEF) $(if $(HOLD_BEFORE),--before $(HOLD_BEFORE))

check-hold-area-bad:
	checks/expect_failure.sh tests/cases/hold_area_bad/expected.txt -- \
	    python3 checks/hold_area.py --def tests/cases/hold_area_bad/placed.def

# ECO FORECAST
check-eco-forecast:
	ROUTER="$(ROUTER)" CHECK_SPEF=$(ROUTED_SPEF) checks/corners.sh "eco forecast run" checks/eco_forecast.tcl \
	    $(ROUTED_DB) $(CHECKS)/eco
	python3 checks/eco_forecast.py $(CHECKS)/eco/slow.txt $(CHECKS)/eco/fast.txt

check-eco-forecast-bad:
	checks/expect_failure.sh tests/cases/eco_forecast_bad/expected.txt -- \
	    python3 checks/eco_forecast.py tests/cases/eco_forecast_bad/slow.txt tests/cases/eco_forecast_bad/fast.txt

# DENSITY BY REGION
check-density:
	python3 checks/region_density.py --def $(PLACED_DEF) $(foreach file,$(FLOW_SETTINGS),--config $(file))

check-density-bad:
	checks/expect_failure.sh tests/cases/region_density_bad/expected.txt -- \
	    python3 checks/region_density.py --def tests/cases/region_density_bad/placed.def

# WIRE-VALUE FIT ON BAD INPUTS
# The fit's guards: an extraction in another resistance unit, and a via that it cannot place on a cut layer.
RC_BAD := tests/cases/rc_calibrate_bad
# $(call rc_calibrate_bad,EXPECTED,DEF): the fit on DEF with the kilohm extraction, expected to stop as EXPECTED says
rc_calibrate_bad = checks/expect_failure.sh $(RC_BAD)/$(1) -- \
    $(PYTHON_EXE) flow/rc_calibrate.py --def $(RC_BAD)/$(2) --flow-spef $(RC_BAD)/kohm.spef \
    --signoff-spef slow=$(RC_BAD)/kohm.spef --steiner-spef $(RC_BAD)/kohm.spef \
    --out $(CHECKS)/rc_bad.tcl --report $(CHECKS)/rc_bad.txt
check-calibration-bad:
	$(call rc_calibrate_bad,expected_unit.txt,routes.def)
	$(call rc_calibrate_bad,expected_via.txt,unknown_via.def)

# SUPPLY GRID OF AN ECO
# The sign-off's frozen check has no kind for the grid, so the supply nets' shapes and pins are compared here.
GRID_START ?= $(BUILD)/7_final.def
GRID_DEF ?= $(ECO_BUILD)/8_eco.def
check-grid:
	python3 checks/grid_compare.py --start $(GRID_START) --def $(GRID_DEF)

check-grid-bad:
	checks/expect_failure.sh tests/cases/grid_compare_bad/expected.txt -- \
	    python3 checks/grid_compare.py --start tests/cases/grid_compare_bad/start.def --def tests/cases/grid_compare_bad/changed.def

# REVISION B
# The same checks on the ECO's layout, with its own bounds on changed cells: 3% and 2% of revision A's 145,691
# instances besides fill.
ECO_CELLS_CHANGED := 4370
ECO_CELLS_MOVED := 2913
checks-eco:
	$(MAKE) check-flow-eco check-hold-area check-density check-clock check-scan check-grid check-reset-paths-eco \
	    CHECKS=build/checks-eco \
	    HOLD_DEF=$(ECO_BUILD)/8_eco.def PLACED_DEF=$(ECO_BUILD)/8_eco.def CLOCK_DB=$(ECO_BUILD)/8_eco.odb \
	    CLOCK_SPEF=$(ECO_BUILD)/8_eco.spef SCAN_NETLIST=$(ECO_BUILD)/8_eco.v

# Revision B's transitions are judged on the calibrated extraction of its routed wires, since the flow's own
# extraction reads slews up to 0.24 ns below sign-off's (runs/024-rc-calibration.rst).
ECO_CALIBRATED := $(ECO_BUILD)/calibrated
$(ECO_CALIBRATED)/8_eco_electrical.txt: $(ECO_BUILD)/8_eco.odb flow/rc_calibrated.tcl checks/calibrated_electrical.tcl
	@mkdir -p $(@D)
	CHECK_DB=$< CHECK_OUT=$(@D) CHECK_STAGE=8_eco CHECK_SDC=constraints/fap_eco.sdc \
	    $(ROUTER) checks/calibrated_electrical.tcl > $(@D)/8_eco_calibrated.log 2>&1

check-flow-eco: $(ECO_CALIBRATED)/8_eco_electrical.txt
	python3 checks/flow_result.py --reports $(ECO_BUILD)/reports --stage 8_eco --name fap_eco \
	    --electrical $(ECO_CALIBRATED)/8_eco_electrical.txt \
	    --most cells_added_resized=$(ECO_CELLS_CHANGED) --most cells_moved=$(ECO_CELLS_MOVED)

check-flow-eco-bad:
	checks/expect_failure.sh tests/cases/flow_result_eco_bad/expected.txt -- \
	    python3 checks/flow_result.py --reports tests/cases/flow_result_eco_bad --stage 8_eco --name fap_eco \
	    --pending tests/cases/flow_result_eco_bad/pending --most cells_added_resized=$(ECO_CELLS_CHANGED) \
	    --most cells_moved=$(ECO_CELLS_MOVED)

# DERIVATIVES
# The same checks on a derivative's routed layout, with its own settings. Its routed wires are extracted once a
# corner, so the clock report reads the SPEF of the corner that it times.
derivative_checks = $(MAKE) check-hold-area check-density check-clock check-scan CHECKS=build/checks-$(1) \
    FLOW_DERIVATIVE="$(3)" HOLD_DEF=$(2)/$(or $(4),7_final).def PLACED_DEF=$(2)/$(or $(4),7_final).def \
    CLOCK_DB=$(2)/$(or $(4),7_final).odb CLOCK_SPEF=$(2)/$(or $(4),7_final)_@CORNER@.spef \
    SCAN_NETLIST=$(2)/$(or $(4),7_final).v

checks-compact: check-flow-compact
	$(call derivative_checks,compact,$(COMPACT_BUILD),$(COMPACT_SETTINGS))
	$(MAKE) check-reset-paths-compact

check-flow-compact:
	python3 checks/flow_result.py --reports $(COMPACT_BUILD)/reports --name fap_compact

checks-low-power: check-flow-low-power
	$(call derivative_checks,low-power,$(LOW_POWER_BUILD),$(LOW_POWER_SETTINGS))
	$(MAKE) check-reset-paths-low-power

check-flow-low-power:
	python3 checks/flow_result.py --reports $(LOW_POWER_BUILD)/reports --name fap_low_power

checks-spare: check-flow-spare check-spare-reach
	$(call derivative_checks,spare,$(SPARE_BUILD),$(SPARE_SETTINGS))
	$(MAKE) check-reset-paths-spare

check-flow-spare:
	python3 checks/flow_result.py --reports $(SPARE_BUILD)/reports --name fap_spare

# Revision C: the ECO's reports with no cell added, removed, resized or moved, and the same checks
checks-revc: check-flow-revc
	$(call derivative_checks,revc,$(REVC_BUILD),$(SPARE_SETTINGS),8_eco)
	$(MAKE) check-reset-paths-revc

check-flow-revc:
	python3 checks/flow_result.py --reports $(REVC_BUILD)/reports --stage 8_eco --name fap_metal_eco \
	    $(foreach figure,cells_added cells_removed cells_resized cells_moved,--most $(figure)=0)

# SPARE CELLS
# The reach of each kind of spare on the placed layout, against the bars of flow/spare_cells.tcl
check-spare-reach:
	python3 checks/spare_reach.py --def $(SPARE_BUILD)/4_place.def $(foreach file,flow/config.tcl $(SPARE_SETTINGS),--config $(file))

check-spare-reach-bad:
	checks/expect_failure.sh tests/cases/spare_reach_bad/expected.txt -- \
	    python3 checks/spare_reach.py --def tests/cases/spare_reach_bad/placed.def --config tests/cases/spare_reach_bad/settings.tcl

# HAND-OFF VIEWS READ BACK
# Each revision's views folder, read back against its own routed database, after make views.
check-views check-views-bad: THREADS = 4
check-views:
	ROUTER="$(ROUTER)" PYTHON_EXE="$(PYTHON_EXE)" checks/views_readback.sh $(BUILD)/views $(BUILD)/7_final.odb $(CHECKS)/views
	ROUTER="$(ROUTER)" PYTHON_EXE="$(PYTHON_EXE)" checks/views_readback.sh $(ECO_BUILD)/views $(ECO_BUILD)/8_eco.odb \
	    $(CHECKS)/views_eco
	ROUTER="$(ROUTER)" PYTHON_EXE="$(PYTHON_EXE)" checks/views_readback.sh $(COMPACT_BUILD)/views \
	    $(COMPACT_BUILD)/7_final.odb $(CHECKS)/views_compact
	ROUTER="$(ROUTER)" PYTHON_EXE="$(PYTHON_EXE)" checks/views_readback.sh $(LOW_POWER_BUILD)/views \
	    $(LOW_POWER_BUILD)/7_final.odb $(CHECKS)/views_low_power
	ROUTER="$(ROUTER)" PYTHON_EXE="$(PYTHON_EXE)" checks/views_readback.sh $(SPARE_BUILD)/views \
	    $(SPARE_BUILD)/7_final.odb $(CHECKS)/views_spare
	ROUTER="$(ROUTER)" PYTHON_EXE="$(PYTHON_EXE)" checks/views_readback.sh $(REVC_BUILD)/views \
	    $(REVC_BUILD)/8_eco.odb $(CHECKS)/views_revc

check-views-bad:
	checks/expect_failure.sh tests/cases/views_readback_bad/expected.txt -- \
	    env ROUTER="$(ROUTER)" PYTHON_EXE="$(PYTHON_EXE)" checks/views_readback.sh tests/cases/views_readback_bad \
	    tests/cases/views_readback_bad/fap_top.odb $(CHECKS)/views_bad
	checks/expect_failure.sh tests/cases/views_readback_bad/expected_timing.txt -- \
	    python3 checks/views_readback.py timing tests/cases/views_readback_bad tests/cases/views_readback_bad/figures

# ROUTED LAYOUT AGAINST THE CLOSURE TARGETS
check-flow:
	python3 checks/flow_result.py --reports $(BUILD)/reports

check-flow-bad:
	checks/expect_failure.sh tests/cases/flow_result_bad/expected.txt -- \
	    python3 checks/flow_result.py --reports tests/cases/flow_result_bad --pending tests/cases/flow_result_bad/pending

# BENCH WITH ASSERTIONS
# The proof behind the two-cycle macro read paths: every bench run with the wrappers' spacing assertions on.
check-assertions:
	THREADS=4 checks/bench_assert.sh $(CHECKS)/bench_assert

check-assertions-bad:
	checks/expect_failure.sh tests/cases/bench_assert_bad/expected.txt -- \
	    checks/bench_assert.sh $(CHECKS)/bench_assert_bad tests/cases/bench_assert_bad/edit.sed

# UNIT BENCHES
# The AXI slave and register file bench and the tracker bench, each built without and with revision C's macro. A
# run passes only when the simulator exits with 0 and the bench prints its pass line. UNIT_RTL points the builds at
# another copy of the RTL, as the mutants of revision C's logic do.
.PHONY: check-units-regfile check-units-tracker unit-bench check-nopeak-mutants check-nopeak-mutants-bad
UNITS := $(CHECKS)/units
UNIT_RTL ?= rtl
UNIT_TOP_regfile := fap_axi_tb
UNIT_PASS_regfile := PASS
UNIT_SOURCES_regfile = tb/unit/fap_axi_tb.sv tb/sg13g2_slgcp_1.sv \
    $(addprefix $(UNIT_RTL)/,fap_axi_slave.sv fap_regfile.sv fap_mem_access.sv fap_column_memories.sv \
    fap_sram_1p256x64.sv fap_clock_gate.sv fap_reset_sync.sv) \
    $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    RM_IHPSG13_1P_core_behavioral_bm_bist.v)
UNIT_TOP_tracker := fap_tracker_tb
UNIT_PASS_tracker := TEST PASS
UNIT_SOURCES_tracker = tb/unit/fap_tracker_tb.sv $(UNIT_RTL)/fap_tracker.sv

# $(call unit_run,BENCH,NAME,SIMULATOR): one build and run, logged in $(UNITS)/BENCH/NAME.log; sets failed on a miss
unit_run = mkdir -p $(UNITS)/$(1); \
    $(3) --top $(UNIT_TOP_$(1)) $(UNIT_SOURCES_$(1)) > $(UNITS)/$(1)/$(2).log 2>&1 && status=0 || status=$$?; \
    if [ $$status -eq 0 ] && grep -qx '$(UNIT_PASS_$(1))' $(UNITS)/$(1)/$(2).log; then \
        echo "$(1) $(2): PASS"; \
    else \
        grep -m 10 "ERROR\|FAIL\|error" $(UNITS)/$(1)/$(2).log || true; \
        echo "$(1) $(2): FAIL (exit $$status, see $(UNITS)/$(1)/$(2).log)"; \
        failed=1; \
    fi

check-units-regfile check-units-tracker: check-units-%:
	@rm -rf $(UNITS)/$*
	@failed=0; \
	$(call unit_run,$*,base,$(UNIT_SIM)); \
	$(call unit_run,$*,revision_c,$(UNIT_SIM_REVISION_C)); \
	[ $$failed -eq 0 ] && echo "$* unit bench: PASS" || { echo "$* unit bench: FAIL"; exit 1; }

# One run of UNIT_BENCH with revision C's macro on the RTL in UNIT_RTL, logged in UNIT_LOG with the simulator's exit
# status on the last line, for the mutant check to judge.
unit-bench:
	@mkdir -p $(dir $(UNIT_LOG))
	@status=0; $(UNIT_SIM_REVISION_C) --top $(UNIT_TOP_$(UNIT_BENCH)) $(UNIT_SOURCES_$(UNIT_BENCH)) \
	    > $(UNIT_LOG) 2>&1 || status=$$?; \
	echo "simulator exit $$status" >> $(UNIT_LOG)

# MUTANTS OF REVISION C'S LOGIC
# Hand-made faults in the lines that revision C adds or widens, each killed by its unit bench; sign-off's own mutant
# draw put none there. The bad case is a mutant that changes only a comment, which must survive and fail the check.
check-nopeak-mutants:
	checks/nopeak_mutants.sh $(CHECKS)/nopeak_mutants tests/cases/nopeak_mutants/*.sed

check-nopeak-mutants-bad:
	checks/expect_failure.sh tests/cases/nopeak_mutants_bad/expected.txt -- \
	    checks/nopeak_mutants.sh $(CHECKS)/nopeak_mutants_bad tests/cases/nopeak_mutants_bad/comment.sed

# RESET PATHS
# Paths from the reset synchronizers through the registers' preset and clear arcs, on each level's routed database,
# one corner a session. Every level is timed on the flow's own extraction, since sign-off's is written only by the
# views and, for revision A, for the ECO.
.PHONY: checks-reset-paths check-reset-paths check-reset-paths-eco check-reset-paths-compact \
        check-reset-paths-low-power check-reset-paths-spare check-reset-paths-revc check-reset-paths-bad
RESET_PATHS := $(CHECKS)/reset_paths
RESET_PATHS_BAD := tests/cases/reset_paths_bad
RESET_PATHS_SDC := constraints/fap_func.sdc constraints/fap_eco.sdc
checks-reset-paths: check-reset-paths check-reset-paths-eco check-reset-paths-compact check-reset-paths-low-power \
                    check-reset-paths-spare check-reset-paths-revc
check-reset-paths check-reset-paths-eco check-reset-paths-compact check-reset-paths-low-power check-reset-paths-spare \
check-reset-paths-revc check-reset-paths-bad: THREADS = 4

# $(call reset_paths,LEVEL,BUILD,STAGE,SUFFIX[,SDC]): BUILD/STAGE.odb on its extraction BUILD/STAGE SUFFIX.spef,
# reported in $(RESET_PATHS)/LEVEL
reset_paths = ROUTER="$(ROUTER)" CHECK_SPEF=$(2)/$(3)$(4).spef CHECK_SDC="$(or $(5),$(RESET_PATHS_SDC))" \
    checks/reset_paths.sh $(2)/$(3).odb $(RESET_PATHS)/$(1)

check-reset-paths:
	$(call reset_paths,fap,$(BUILD),7_final,,constraints/fap_func.sdc)

check-reset-paths-eco:
	$(call reset_paths,fap_eco,$(ECO_BUILD),8_eco)

check-reset-paths-compact:
	$(call reset_paths,fap_compact,$(COMPACT_BUILD),7_final,_@CORNER@)

check-reset-paths-low-power:
	$(call reset_paths,fap_low_power,$(LOW_POWER_BUILD),7_final,_@CORNER@)

check-reset-paths-spare:
	$(call reset_paths,fap_spare,$(SPARE_BUILD),7_final,_@CORNER@)

check-reset-paths-revc:
	$(call reset_paths,fap_metal_eco,$(REVC_BUILD),8_eco,_@CORNER@)

# A reset net 7 ns late, and constraints without aclk, on a hand-written layout of both synchronizers
check-reset-paths-bad:
	checks/expect_failure.sh $(RESET_PATHS_BAD)/expected.txt -- \
	    env ROUTER="$(ROUTER)" CHECK_SDC=$(RESET_PATHS_BAD)/late_reset.sdc \
	    checks/reset_paths.sh $(RESET_PATHS_BAD)/placed.def $(RESET_PATHS)/bad
	checks/expect_failure.sh $(RESET_PATHS_BAD)/expected_no_path.txt -- \
	    env ROUTER="$(ROUTER)" CHECK_SDC=$(RESET_PATHS_BAD)/one_clock.sdc \
	    checks/reset_paths.sh $(RESET_PATHS_BAD)/placed.def $(RESET_PATHS)/bad_no_path

# BENCH RUNS OUTSIDE SIGN-OFF
# The top-level testbench on what sign-off's runs leave out: one lane at its rated input, and the latency of
# windows that a pause follows. Each of these targets judges one case through checks/bench_assert.sh, which passes
# it only when the simulator exits with 0 and the bench's last line is its pass line, and which builds the bench of
# the unedited RTL once for every target with the same defines (build/bench_obj). The unit benches
# of the datapath, which sign-off does not run, follow. BENCH_RTL points every build at another copy of the RTL.
.PHONY: check-one-lane check-one-lane-bad check-pause-latency check-dc-peak check-dc-peak-bad check-units-datapath
BENCH_RTL ?= rtl
check-one-lane check-one-lane-bad check-pause-latency check-dc-peak check-dc-peak-bad check-units-datapath: THREADS = 4
BENCH_RUN = THREADS=$(THREADS) BENCH_RTL=$(BENCH_RTL) checks/bench_assert.sh

# One line of random pixels at one beat every four cycles, built at LANES = 1
ONE_LANE := $(CHECKS)/one_lane
ONE_LANE_CASES ?= tests/cases
check-one-lane:
	@$(BENCH_RUN) --name "one lane" --define FAP_TB_LANES=1 --run "+test=one_lane_rate +cases=$(ONE_LANE_CASES)" \
	    $(ONE_LANE)

# The same run against a copy of the case with one expected word changed, which the check must fail
ONE_LANE_BAD := $(CHECKS)/one_lane_bad
check-one-lane-bad:
	rm -rf $(ONE_LANE_BAD) && mkdir -p $(ONE_LANE_BAD)/cases
	cp -r tests/cases/one_lane_rate $(ONE_LANE_BAD)/cases/
	sed -i -f tests/cases/one_lane_bad/exp.sed $(ONE_LANE_BAD)/cases/one_lane_rate/exp.hex
	checks/expect_failure.sh tests/cases/one_lane_bad/expected.txt -- \
	    $(MAKE) --no-print-directory check-one-lane ONE_LANE=$(ONE_LANE_BAD)/run ONE_LANE_CASES=$(ONE_LANE_BAD)/cases

# Two lanes at the rated input, with pauses of 20,000 cycles after windows that are complete. The columns of those
# windows must leave within 900 cycles, without the samples that follow the pause.
PAUSE_LATENCY := $(CHECKS)/pause_latency
check-pause-latency:
	@$(BENCH_RUN) --name "pause latency" --run +test=pause_latency $(PAUSE_LATENCY)

# Two lines under a band from bin 0, whose bright zones peak there. Sign-off holds the bench to twelve runs, so this
# run stands outside them.
DC_PEAK := $(CHECKS)/dc_peak
check-dc-peak:
	@$(BENCH_RUN) --name "dc peak" --run +test=dc_peak $(DC_PEAK)

# The same run on a copy of the RTL whose FFT takes slot 2 for a frame's first
check-dc-peak-bad:
	checks/expect_failure.sh tests/cases/dc_peak_bad/expected.txt -- \
	    env $(BENCH_RUN) --name "dc peak" --run +test=dc_peak $(DC_PEAK)_bad tests/cases/dc_peak_bad/edit.sed

# DATAPATH UNIT BENCHES
# The lane, the back end, the distributor at one to three lanes, and the output FIFO with the results port, each
# built and judged by tb/unit/unit_bench.sh as the FFT unit benches are. A run passes only when the simulator exits
# with 0 and the bench prints its pass line.
DATAPATH_UNITS := $(CHECKS)/units_datapath
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DATAPATH_TOP_lane := fap_lane_tb
DATAPATH_PASS_lane := LANE TB PASS: .*
DATAPATH_SOURCES_lane = tb/unit/fap_lane_tb.sv \
    $(addprefix $(BENCH_RTL)/,fap_lane.sv fap_window_mult.sv fap_fft_elastic.sv fap_fft_elastic_stage.sv \
    fap_fft_sdf.sv fap_fft_stage.sv fap_twiddle.sv fap_twiddle_rom16.sv fap_twiddle_rom64.sv fap_twiddle_rom256.sv \
    fap_spectrum_store.sv fap_peak_search.sv fap_sideband_read.sv fap_cordic.sv fap_reorder.sv fap_sram_1p256x16.sv \
    fap_sram_1p64x64.sv fap_sram_2p256x32.sv) \
    $(addprefix $(SRAM_MODELS)/,RM_IHPSG13_1P_256x16_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
DATAPATH_TOP_backend := fap_backend_tb
DATAPATH_PASS_backend := PASS
DATAPATH_SOURCES_backend = tb/unit/fap_backend_tb.sv \
    $(addprefix $(BENCH_RTL)/,fap_backend.sv fap_column_memories.sv fap_phase_lines.sv fap_sram_1p256x64.sv) \
    $(addprefix $(SRAM_MODELS)/,RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
DATAPATH_TOP_distributor := fap_distributor_tb
DATAPATH_PASS_distributor := TEST PASS
DATAPATH_SOURCES_distributor = tb/unit/fap_distributor_tb.sv \
    $(addprefix $(BENCH_RTL)/,fap_distributor.sv fap_lane_fifo.sv fap_overlap_store.sv)
DATAPATH_TOP_out := fap_out_tb
DATAPATH_PASS_out := PASS
DATAPATH_SOURCES_out = tb/unit/fap_out_tb.sv $(addprefix $(BENCH_RTL)/,fap_out_fifo.sv fap_res_port.sv)

# $(call datapath_run,RUN,BENCH,OPTIONS,PLUSARGS): one build and run in $(DATAPATH_UNITS)/RUN
datapath_run = unit_build $(1) $(DATAPATH_UNITS)/$(1) --top-module $(DATAPATH_TOP_$(2)) $(3) \
    $(DATAPATH_SOURCES_$(2)) && \
    unit_run $(1) '$(DATAPATH_PASS_$(2))' $(DATAPATH_UNITS)/$(1)/run.log $(DATAPATH_UNITS)/$(1)/obj/bench $(4)

check-units-datapath:
	@rm -rf $(DATAPATH_UNITS) && mkdir -p $(DATAPATH_UNITS)
	@python3 tb/unit/lane_vectors.py --out $(DATAPATH_UNITS)/lane_vectors > $(DATAPATH_UNITS)/vectors.log 2>&1 && \
	    python3 tb/unit/backend_vectors.py $(DATAPATH_UNITS)/backend_vectors >> $(DATAPATH_UNITS)/vectors.log 2>&1 || \
	    { echo "datapath unit benches: FAIL (no vectors, see $(DATAPATH_UNITS)/vectors.log)"; exit 1; }
	@THREADS=$(THREADS); source tb/unit/unit_bench.sh; \
	$(call datapath_run,lane,lane,,+vectors=$(DATAPATH_UNITS)/lane_vectors); \
	$(call datapath_run,backend,backend,,+vectors=$(DATAPATH_UNITS)/backend_vectors); \
	$(call datapath_run,distributor_1,distributor,-GLANES=1); \
	$(call datapath_run,distributor_2,distributor,-GLANES=2); \
	$(call datapath_run,distributor_3,distributor,-GLANES=3); \
	$(call datapath_run,out,out); \
	[ $$failed -eq 0 ] && echo "datapath unit benches: PASS" || { echo "datapath unit benches: FAIL"; exit 1; }
