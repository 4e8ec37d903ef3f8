include tools/tools.mk
include checks/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

TOP := fap_top
BUILD := build/flow
ECO_BUILD := build/revb
COMPACT_BUILD := build/compact
COMPACT_SETTINGS := flow/compact.tcl
LOW_POWER_BUILD := build/low_power
LOW_POWER_SETTINGS := flow/compact.tcl flow/low_power.tcl
SPARE_BUILD := build/spare
SPARE_SETTINGS := $(LOW_POWER_SETTINGS) flow/spare_cells.tcl
REVC_BUILD := build/revc
LOGS := $(BUILD)/logs
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)
NETLIST ?= $(BUILD)/synth/synth.v

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export FLOW_BUILD := $(BUILD)
export ECO_BUILD
export FLOW_NETLIST := $(NETLIST)

# A derivative layout names its settings file, read after flow/config.tcl, and the further files its stages read.
export FLOW_DERIVATIVE ?=
DERIVATIVE_INPUTS ?=
FLOW_COMMON := flow/config.tcl flow/libraries.tcl $(FLOW_DERIVATIVE) $(DERIVATIVE_INPUTS)
FLOW_SETTINGS := flow/config.tcl $(FLOW_DERIVATIVE)
comma := ,
space := $(subst x,,x x)

.PHONY: all synth floorplan scan pdn place flow compact check-floorplan check-floorplan-compact early early-compact equiv ci \
        versions views views-base views-eco views-compact views-low-power views-spare views-revc signoff extra-drc FORCE low-power \
        check-floorplan-low-power early-low-power spare metal-eco \
        check-floorplan-spare early-spare

all: flow

# CONTENT STAMPS
# Each stage depends on a stamp that holds the checksums of its inputs. The stamp is rewritten only when they
# change, so a stage runs again on a change of content, never on a date alone. Each make writes its own
# temporary file, since CI runs two flows side by side that share the synthesis stamp.
.SECONDEXPANSION:
$(BUILD)/%.inputs: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(sort $(INPUTS_$*)) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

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

# A derivative whose outline and placement settings are another layout's takes that layout's placed database.
PLACED_FROM ?=
PLACE_EDIT ?=
ifeq ($(PLACED_FROM),)
INPUTS_place := $(BUILD)/3_pdn.odb flow/place.tcl constraints/fap_func.sdc $(FLOW_COMMON)
$(BUILD)/4_place.odb: $(BUILD)/place.inputs
	$(ROUTER) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log > /dev/null
else ifeq ($(PLACE_EDIT),)
INPUTS_place := $(addprefix $(PLACED_FROM)/,4_place.odb 4_place.def 4_place.v)
$(BUILD)/4_place.odb: $(BUILD)/place.inputs
	@mkdir -p $(LOGS) $(BUILD)/reports
	cp $(PLACED_FROM)/4_place.def $(PLACED_FROM)/4_place.v $(BUILD)/
	cp $(PLACED_FROM)/reports/4_place_* $(BUILD)/reports/
	cp $(PLACED_FROM)/4_place.odb $@
else
# PLACE_EDIT changes the placed database that it starts from, such as by adding spare cells.
INPUTS_place := $(addprefix $(PLACED_FROM)/,4_place.odb 4_place.def 4_place.v) $(PLACE_EDIT) $(FLOW_COMMON)
$(BUILD)/4_place.odb: $(BUILD)/place.inputs
	@mkdir -p $(LOGS) $(BUILD)/reports
	cp $(PLACED_FROM)/reports/4_place_* $(BUILD)/reports/
	PLACED_START=$(PLACED_FROM)/4_place.odb $(ROUTER) $(PLACE_EDIT) 2>&1 | tee $(LOGS)/4_place_edit.log > /dev/null
endif
place: $(BUILD)/4_place.odb

include flow/stages.mk
include flow/eco.mk
include flow/calibration.mk
include flow/power.mk

# SIGN-OFF FEED POINTS
# Generated from the final DEF and committed, since the sign-off configuration includes it.
signoff/fap_power.toml: $(BUILD)/7_final.def flow/power_sources.py
	python3 flow/power_sources.py --def $< --out $@

signoff/fap_compact_power.toml: $(COMPACT_BUILD)/7_final.def flow/power_sources.py
	python3 flow/power_sources.py --def $< --out $@

signoff/fap_low_power_power.toml: $(LOW_POWER_BUILD)/7_final.def flow/power_sources.py
	python3 flow/power_sources.py --def $< --out $@

signoff/fap_spare_power.toml: $(SPARE_BUILD)/7_final.def flow/power_sources.py
	python3 flow/power_sources.py --def $< --out $@

# HAND-OFF VIEWS
# The timing views come from the functional SDC without its driving cells, which write_timing_model would count
# into every arc. Revision B's add its own constraints. Each corner's SPEF and Liberty come from sign-off's own
# extraction at that corner: revision A's is the one that the ECO times on, revision B's is run here.
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_PARASITICS_BASE := $(ECO_BUILD)/base/parasitics
VIEW_PARASITICS_ECO := $(ECO_BUILD)/extraction/parasitics
define write_views
	rm -rf $(2) && mkdir -p $(2)
	grep -hv set_driving_cell constraints/fap_func.sdc $(3) > $(2)/fap_views.sdc
	for corner in $(VIEW_CORNERS); do \
	    cp $(4)/$$corner.spef $(2)/fap_top_$$corner.spef; \
	    VIEW_STAGE=$(1) VIEW_DIR=$(2) VIEW_CORNER=$$corner VIEW_SPEF=$(2)/fap_top_$$corner.spef \
	        $(ROUTER) flow/views.tcl > $(2)/views_$$corner.log 2>&1 || exit 1; \
	done
	cp $(1).gds $(2)/fap_top.gds
	cp $(1).v $(2)/fap_top.v
	cp constraints/fap_func.sdc constraints/fap_shift.sdc $(3) $(2)/
endef

views: views-base views-eco views-compact views-low-power views-spare views-revc

views-base: $(BUILD)/7_final.gds $(BUILD)/7_final.odb $(SIGNOFF_PARASITICS)
	$(call write_views,$(BUILD)/7_final,$(BUILD)/views,,$(VIEW_PARASITICS_BASE))

INPUTS_eco_extraction := $(ECO_BUILD)/8_eco.def signoff/fap_eco.toml signoff/fap_common.toml signoff/fap.limits.toml
$(VIEW_PARASITICS_ECO)/slow_1p08V_125C.spef: $(BUILD)/eco_extraction.inputs
	$(call signoff_extraction,signoff/fap_eco.toml,$(ECO_BUILD)/extraction,$(ECO_BUILD)/logs/8_extraction.log)

views-eco: $(ECO_BUILD)/8_eco.gds $(ECO_BUILD)/8_eco.odb $(VIEW_PARASITICS_ECO)/slow_1p08V_125C.spef
	$(call write_views,$(ECO_BUILD)/8_eco,$(ECO_BUILD)/views,constraints/fap_eco.sdc,$(VIEW_PARASITICS_ECO))

# $(call derivative_views,NAME,BUILD,CONFIGURATION,STAMP,SUFFIX): a derivative's extraction and views
define derivative_views
VIEW_PARASITICS_$(5) := $(2)/extraction/parasitics
INPUTS_$(4)_extraction := $(2)/7_final.def signoff/$(3).toml signoff/fap_common.toml signoff/$(3).limits.toml \
    signoff/$(3)_power.toml
$(2)/extraction/parasitics/slow_1p08V_125C.spef: $(BUILD)/$(4)_extraction.inputs
	$$(call signoff_extraction,signoff/$(3).toml,$(2)/extraction,$(2)/logs/8_extraction.log)

views-$(1): $(2)/7_final.gds $(2)/7_final.odb $(2)/extraction/parasitics/slow_1p08V_125C.spef
	$$(call write_views,$(2)/7_final,$(2)/views,constraints/fap_eco.sdc,$(2)/extraction/parasitics)
endef
$(eval $(call derivative_views,compact,$(COMPACT_BUILD),fap_compact,compact,COMPACT))
$(eval $(call derivative_views,low-power,$(LOW_POWER_BUILD),fap_low_power,low_power,LOW_POWER))
$(eval $(call derivative_views,spare,$(SPARE_BUILD),fap_spare,spare,SPARE))

INPUTS_revc_extraction := $(REVC_BUILD)/8_eco.def signoff/fap_metal_eco.toml signoff/fap_common.toml \
    signoff/fap_metal_eco.limits.toml signoff/fap_spare_power.toml
$(REVC_BUILD)/extraction/parasitics/slow_1p08V_125C.spef: $(BUILD)/revc_extraction.inputs
	$(call signoff_extraction,signoff/fap_metal_eco.toml,$(REVC_BUILD)/extraction,$(REVC_BUILD)/logs/8_extraction.log)

views-revc: $(REVC_BUILD)/8_eco.gds $(REVC_BUILD)/8_eco.odb $(REVC_BUILD)/extraction/parasitics/slow_1p08V_125C.spef
	$(call write_views,$(REVC_BUILD)/8_eco,$(REVC_BUILD)/views,constraints/fap_eco.sdc,$(REVC_BUILD)/extraction/parasitics)

# SIGN-OFF
# Revisions A, B and C and the three derivatives from a clean checkout, then the whole sign-off of each, one after
# the other since a whole run needs most of the memory, then the project's checks on all six, the equivalence
# proofs of every level after revision A, and the views of all six, read back. Every step runs, and the target
# fails at the end if any of them failed. SIGNOFF_FLAGS=--release holds the runs to the release bars.
SIGNOFF_FLAGS ?=
signoff: flow eco compact low-power metal-eco
	status=0; \
	signoff run signoff/fap.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/fap_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/fap_compact.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/fap_low_power.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/fap_spare.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/fap_metal_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks SCAN_NETLIST=$(BUILD)/7_final.v CLOCK_DB=$(BUILD)/7_final.odb CLOCK_SPEF=$(BUILD)/7_final.spef || status=1; \
	$(MAKE) checks-eco || status=1; \
	$(MAKE) checks-compact || status=1; \
	$(MAKE) checks-low-power || status=1; \
	$(MAKE) checks-spare || status=1; \
	$(MAKE) checks-revc || status=1; \
	$(MAKE) equiv EQUIV_OF=eco || status=1; \
	$(MAKE) equiv EQUIV_OF=compact || status=1; \
	$(MAKE) equiv EQUIV_OF=low_power || status=1; \
	$(MAKE) equiv EQUIV_OF=spare || status=1; \
	$(MAKE) equiv EQUIV_OF=revc || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

flow: gds

# COMPACT DERIVATIVE
# The synthesized netlist of revisions A and B in the derivative's outline, with revision B's constraints, built
# in a folder of its own by the same stages. make compact-STAGE runs any target of the flow there. Its thread
# count is its own, since the layout repeats exactly only at a fixed count, and CI runs it beside revision A's.
COMPACT_THREADS := 6
COMPACT := BUILD=$(COMPACT_BUILD) NETLIST=$(BUILD)/synth/synth.v FLOW_DERIVATIVE=$(COMPACT_SETTINGS) \
           DERIVATIVE_INPUTS="constraints/fap_eco.sdc flow/rc_calibrated.tcl" THREADS=$(COMPACT_THREADS)
compact-%: $(BUILD)/synth/synth.v
	$(MAKE) $* $(COMPACT)
compact: compact-gds

# LOW-POWER DERIVATIVE
# The compact derivative's outline, settings and placed database, with a clock tree that ends at the clock gates,
# built in a folder of its own like the compact derivative and after it in CI.
LOW_POWER_THREADS := 6
LOW_POWER := BUILD=$(LOW_POWER_BUILD) NETLIST=$(BUILD)/synth/synth.v FLOW_DERIVATIVE="$(LOW_POWER_SETTINGS)" \
             DERIVATIVE_INPUTS="constraints/fap_eco.sdc flow/rc_calibrated.tcl" THREADS=$(LOW_POWER_THREADS) \
             CTS_ARGS="$(LOW_POWER_CTS_ARGS)" PLACED_FROM=$(COMPACT_BUILD)
low-power-%: $(BUILD)/synth/synth.v compact-place
	$(MAKE) $* $(LOW_POWER)
low-power: low-power-gds

# SPARE CELLS
# fap_spare: the low-power derivative with spare cells put into the compact derivative's placed database, built
# in a folder of its own by the same stages.
SPARE_THREADS := 6
SPARE := BUILD=$(SPARE_BUILD) NETLIST=$(BUILD)/synth/synth.v FLOW_DERIVATIVE="$(SPARE_SETTINGS)" \
         DERIVATIVE_INPUTS="constraints/fap_eco.sdc flow/rc_calibrated.tcl" THREADS=$(SPARE_THREADS) \
         CTS_ARGS="$(LOW_POWER_CTS_ARGS)" PLACED_FROM=$(COMPACT_BUILD) PLACE_EDIT=flow/spares.tcl
spare-%: $(BUILD)/synth/synth.v compact-place
	$(MAKE) $* $(SPARE)
spare: spare-gds

# THE KIT'S EXTRA DRC RULES
# The whole sign-off leaves the kit's extra rule set out for its time (signoff/fap_common.toml). This runs the
# drc check alone on the layout of one configuration, from a copy of it in the build folder that differs only in
# extra_rules and patience. It needs several hours of one core a part and must not share the machine with a
# whole sign-off.
EXTRA_DRC_CONFIG ?= signoff/fap_eco.toml
EXTRA_DRC_DIR = build/extra-drc/$(basename $(notdir $(EXTRA_DRC_CONFIG)))
extra-drc:
	rm -rf $(EXTRA_DRC_DIR) && mkdir -p $(EXTRA_DRC_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/fap_common.toml > $(EXTRA_DRC_DIR)/fap_common.toml
	grep -qx 'extra_rules = true' $(EXTRA_DRC_DIR)/fap_common.toml
	sed -e 's|"signoff/fap_common.toml"|"$(EXTRA_DRC_DIR)/fap_common.toml"|' -e '1i patience = 6' \
	    $(EXTRA_DRC_CONFIG) > $(EXTRA_DRC_DIR)/$(notdir $(EXTRA_DRC_CONFIG))
	grep -q '$(EXTRA_DRC_DIR)/fap_common.toml' $(EXTRA_DRC_DIR)/$(notdir $(EXTRA_DRC_CONFIG))
	signoff run $(EXTRA_DRC_DIR)/$(notdir $(EXTRA_DRC_CONFIG)) --only drc --out $(EXTRA_DRC_DIR)/run

# CHECKS
check-floorplan: $(BUILD)/4_place.odb
	python3 flow/check_floorplan.py --def $(BUILD)/4_place.def $(foreach file,$(FLOW_SETTINGS),--config $(file))

early: $(BUILD)/4_place.odb
	signoff run signoff/fap.toml --early $(BUILD)/4_place.def

check-floorplan-compact: compact-place
	python3 flow/check_floorplan.py --def $(COMPACT_BUILD)/4_place.def --config flow/config.tcl --config $(COMPACT_SETTINGS)

early-compact: compact-place
	signoff run signoff/fap_compact.toml --early $(COMPACT_BUILD)/4_place.def

check-floorplan-spare: spare-place
	python3 flow/check_floorplan.py --def $(SPARE_BUILD)/4_place.def --config flow/config.tcl \
	    $(foreach file,$(SPARE_SETTINGS),--config $(file))

early-spare: spare-place
	signoff run signoff/fap_spare.toml --early $(SPARE_BUILD)/4_place.def

check-floorplan-low-power: low-power-place
	python3 flow/check_floorplan.py --def $(LOW_POWER_BUILD)/4_place.def --config flow/config.tcl \
	    $(foreach file,$(LOW_POWER_SETTINGS),--config $(file))

early-low-power: low-power-place
	signoff run signoff/fap_low_power.toml --early $(LOW_POWER_BUILD)/4_place.def

# EQUIVALENCE
# The checker refuses inputs in its own folder and paths through a link, so it runs in the real build folder
# with its inputs one level down. EQUIV_OF=synth proves the synthesized netlist instead of the placed one.
EQUIV_OF ?= place
EQUIV_NETLIST_place := $(BUILD)/4_place.v
EQUIV_NETLIST_synth := $(BUILD)/synth/synth.v
EQUIV_SOURCE_place := $(BUILD)/4_place.odb
EQUIV_SOURCE_synth := $(BUILD)/synth/synth.v
EQUIV_NETLIST_final := $(BUILD)/7_final.v
EQUIV_SOURCE_final := $(BUILD)/7_final.odb
EQUIV_NETLIST_eco := $(ECO_BUILD)/8_eco.v
EQUIV_SOURCE_eco := $(ECO_BUILD)/8_eco.odb
EQUIV_NETLIST_compact := $(COMPACT_BUILD)/7_final.v
EQUIV_SOURCE_compact := $(COMPACT_BUILD)/7_final.odb
EQUIV_NETLIST_low_power := $(LOW_POWER_BUILD)/7_final.v
EQUIV_SOURCE_low_power := $(LOW_POWER_BUILD)/7_final.odb
EQUIV_NETLIST_spare := $(SPARE_BUILD)/7_final.v
EQUIV_SOURCE_spare := $(SPARE_BUILD)/7_final.odb
EQUIV_NETLIST_revc := $(REVC_BUILD)/8_eco.v
EQUIV_SOURCE_revc := $(REVC_BUILD)/8_eco.odb
EQUIV_REFERENCE_revc = $(REFERENCE_REVISION_C)
EQUIV_STAGES_revc := $(REVC_BUILD)/synth/stages
EQUIV_REFERENCE = $(or $(EQUIV_REFERENCE_$(EQUIV_OF)),$(REFERENCE))
EQUIV_STAGES = $(or $(EQUIV_STAGES_$(EQUIV_OF)),$(BUILD)/synth/stages)
EQUIV_DIR = $(realpath build)/flow-equiv-$(EQUIV_OF)
MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
          RM_IHPSG13_1P_256x64_c2_bm_bist
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/lib/$(1)_slow_1p08V_125C.lib) \
                         $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib)
SLOW_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(call macro_view,$(macro)))
equiv: $(EQUIV_SOURCE_$(EQUIV_OF))
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/job
	$(EQUIV_REFERENCE) --top $(TOP) $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) \
	    --remove-port scan_out -o $(EQUIV_DIR)/job/reference.v $(RTL)
	python3 flow/strip_ports.py $(EQUIV_NETLIST_$(EQUIV_OF)) $(EQUIV_DIR)/job/netlist.v scan_out
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/job/stages
	sed -e 's|@WORK@|job|g' \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBERTY),'$(lib)')))|" \
	    tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) job.yaml

# REVISION C
# A script on fap_spare's routed database that adds IRQ_STATUS.no_peak with spare cells and metal alone. Its
# reference for the equivalence checks is the synthesis of the RTL with revision C's macro.
INPUTS_revc_synth := $(RTL) tools/synth.tcl tools/tools.mk constraints/fap_func.sdc
$(REVC_BUILD)/synth/synth.v: $(BUILD)/revc_synth.inputs
	@mkdir -p $(REVC_BUILD)/logs
	$(SYNTHESIZE_REVISION_C) $(TOP) $(REVC_BUILD)/synth constraints/fap_func.sdc $(RTL) 2>&1 \
	    | tee $(REVC_BUILD)/logs/synth.log > /dev/null

INPUTS_metal_eco := $(SPARE_BUILD)/7_final.odb flow/metal_eco.tcl flow/netlist_trace.tcl flow/incremental.tcl \
                    flow/finish.tcl flow/corners.tcl constraints/fap_func.sdc constraints/fap_eco.sdc \
                    flow/rc_calibrated.tcl flow/config.tcl flow/libraries.tcl $(SPARE_SETTINGS)
$(REVC_BUILD)/8_eco.odb: THREADS = $(SPARE_THREADS)
$(REVC_BUILD)/8_eco.odb: $(BUILD)/metal_eco.inputs
	@mkdir -p $(REVC_BUILD)/logs
	FLOW_BUILD=$(SPARE_BUILD) ECO_BUILD=$(REVC_BUILD) FLOW_DERIVATIVE="$(SPARE_SETTINGS)" \
	    $(ROUTER) flow/metal_eco.tcl 2>&1 | tee $(REVC_BUILD)/logs/8_eco.log > /dev/null
$(REVC_BUILD)/8_eco.def $(REVC_BUILD)/8_eco.v: $(REVC_BUILD)/8_eco.odb

INPUTS_metal_eco_gds := $(REVC_BUILD)/8_eco.def flow/gds.py flow/config.tcl
$(REVC_BUILD)/8_eco.gds: $(BUILD)/metal_eco_gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(REVC_BUILD)/8_eco.def --out $@ 2>&1 | tee $(REVC_BUILD)/logs/8_gds.log > /dev/null

# Pictures with the spare cells, and with those that revision C uses, marked
$(SPARE_BUILD)/7_final_spares.png: $(SPARE_BUILD)/7_final.gds flow/picture.py
	$(PYTHON_EXE) flow/picture.py --gds $< --def $(SPARE_BUILD)/7_final.def --mark 'spare_*' --out $@
$(REVC_BUILD)/8_eco.png: $(REVC_BUILD)/8_eco.gds flow/picture.py
	$(PYTHON_EXE) flow/picture.py --gds $< --def $(REVC_BUILD)/8_eco.def --zoom 60 \
	    $(addprefix --mark ,$(shell awk '/^  spare_/ {print $$1}' $(REVC_BUILD)/reports/8_eco_spares.txt)) --out $@

metal-eco: spare
	$(MAKE) $(REVC_BUILD)/8_eco.gds $(REVC_BUILD)/synth/synth.v

# design_revision_c.json is design.json with the macro of revision C defined for the RTL and the bench. It is
# generated by this rule and committed, since sign-off reads it; CI checks that it is current.
design_revision_c.json: design.json
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    design["defines"] = ["FAP_NO_PEAK_IRQ"]; design["bench"]["defines"] = ["FAP_NO_PEAK_IRQ"]; \
	    json.dump(design, sys.stdout, indent=2); print()' > $@

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

versions:
	$(TOOL_VERSIONS)
