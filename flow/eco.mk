# REVISION B
# The ECO stage starts from revision A's routed database and writes to a folder of its own. Its stamps stay
# beside revision A's, so that a change of revision A's layout reaches it.
.PHONY: eco eco-base

# Sign-off's own extraction of a layout at every corner: CONFIGURATION OUT_DIR LOG
define signoff_extraction
	@mkdir -p $(ECO_BUILD)/logs
	signoff run $(1) --only parasitics --out $(2) > $(3) 2>&1
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do test -s $(2)/parasitics/$$corner.spef || exit 1; done
endef

# Sign-off's extraction of revision A, which the ECO times its wires on
SIGNOFF_PARASITICS := $(ECO_BUILD)/base/parasitics/slow_1p08V_125C.spef
INPUTS_eco_base := $(BUILD)/7_final.def signoff/fap.toml signoff/fap_common.toml signoff/fap.limits.toml
$(SIGNOFF_PARASITICS): $(BUILD)/eco_base.inputs
	$(call signoff_extraction,signoff/fap.toml,$(ECO_BUILD)/base,$(ECO_BUILD)/logs/8_eco_base.log)
eco-base: $(SIGNOFF_PARASITICS)

INPUTS_eco := $(BUILD)/7_final.odb $(SIGNOFF_PARASITICS) flow/eco.tcl flow/incremental.tcl flow/finish.tcl \
              constraints/fap_eco.sdc $(FLOW_LATE)
$(ECO_BUILD)/8_eco.odb: $(BUILD)/eco.inputs
	@mkdir -p $(ECO_BUILD)/logs
	$(ROUTER) flow/eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/8_eco.log > /dev/null
$(ECO_BUILD)/8_eco.def $(ECO_BUILD)/8_eco.v $(ECO_BUILD)/8_eco.spef: $(ECO_BUILD)/8_eco.odb

INPUTS_eco_gds := $(ECO_BUILD)/8_eco.def flow/gds.py flow/config.tcl
$(ECO_BUILD)/8_eco.gds: $(BUILD)/eco_gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(ECO_BUILD)/8_eco.def --out $@ 2>&1 | tee $(ECO_BUILD)/logs/8_gds.log > /dev/null

eco: $(ECO_BUILD)/8_eco.gds
