include tools/tools.mk
include checks/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

TOP := fap_top
BUILD := build/flow
LOGS := $(BUILD)/logs
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
NETLIST ?= $(BUILD)/synth/synth.v

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export FLOW_BUILD := $(BUILD)
export FLOW_NETLIST := $(NETLIST)

FLOW_COMMON := flow/config.tcl flow/libraries.tcl
comma := ,
space := $(subst x,,x x)

.PHONY: all synth floorplan scan pdn place flow check-floorplan early equiv ci versions FORCE

all: flow

# CONTENT STAMPS
# Each stage depends on a stamp that holds the checksums of its inputs. The stamp is rewritten only when they
# change, so a stage runs again on a change of content, never on a date alone.
.SECONDEXPANSION:
$(BUILD)/%.inputs: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
INPUTS_synth := $(RTL) tools/synth.tcl tools/tools.mk constraints/fap_func.sdc
$(BUILD)/synth/synth.v: $(BUILD)/synth.inputs
	@mkdir -p $(LOGS)
	$(SYNTHESIZE) $(TOP) $(BUILD)/synth constraints/fap_func.sdc $(RTL) 2>&1 | tee $(LOGS)/synth.log > /dev/null
synth: $(BUILD)/synth/synth.v

# LAYOUT
INPUTS_floorplan := $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.inputs
	@mkdir -p $(LOGS)
	$(ROUTER) flow/floorplan.tcl 2>&1 | tee $(LOGS)/1_floorplan.log > /dev/null
floorplan: $(BUILD)/1_floorplan.odb

INPUTS_scan := $(BUILD)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
$(BUILD)/2_scan.odb: $(BUILD)/scan.inputs
	$(ROUTER) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_scan.log > /dev/null
scan: $(BUILD)/2_scan.odb

INPUTS_pdn := $(BUILD)/2_scan.odb flow/pdn.tcl $(FLOW_COMMON)
$(BUILD)/3_pdn.odb: $(BUILD)/pdn.inputs
	$(ROUTER) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log > /dev/null
pdn: $(BUILD)/3_pdn.odb

INPUTS_place := $(BUILD)/3_pdn.odb flow/place.tcl constraints/fap_func.sdc $(FLOW_COMMON)
$(BUILD)/4_place.odb: $(BUILD)/place.inputs
	$(ROUTER) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log > /dev/null
place: $(BUILD)/4_place.odb

flow: place

# CHECKS
check-floorplan: $(BUILD)/4_place.odb
	python3 flow/check_floorplan.py --def $(BUILD)/4_place.def --config flow/config.tcl

early: $(BUILD)/4_place.odb
	signoff run signoff/fap.toml --early $(BUILD)/4_place.def

# EQUIVALENCE
# The checker refuses inputs in its own folder and paths through a link, so it runs in the real build folder
# with its inputs one level down.
EQUIV_DIR = $(realpath build)/flow-equiv
MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
          RM_IHPSG13_1P_256x64_c2_bm_bist
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/lib/$(1)_slow_1p08V_125C.lib) \
                         $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib)
SLOW_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(call macro_view,$(macro)))
equiv: $(BUILD)/4_place.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/job
	$(REFERENCE) --top $(TOP) $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) \
	    --remove-port scan_out -o $(EQUIV_DIR)/job/reference.v $(RTL)
	python3 flow/strip_ports.py $(BUILD)/4_place.v $(EQUIV_DIR)/job/netlist.v scan_out
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/job/stages
	sed -e 's|@WORK@|job|g' \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBERTY),'$(lib)')))|" \
	    tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) job.yaml

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

versions:
	$(TOOL_VERSIONS)
