# CLOCK TREE, ROUTING AND FINAL VIEWS
# Stages after placement, stamped by content like the earlier ones. CTS_ARGS comes from tools/tools.mk.
PYTHON_EXE ?= python3
FLOW_LATE := flow/corners.tcl constraints/fap_func.sdc $(FLOW_COMMON)

.PHONY: cts route repair final gds picture

INPUTS_cts := $(BUILD)/4_place.odb flow/cts.tcl flow/macro_clock.tcl flow/gated_clock.tcl $(FLOW_LATE)
$(BUILD)/5_cts.odb: $(BUILD)/cts.inputs
	@mkdir -p $(LOGS)
	$(ROUTER) flow/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log > /dev/null
cts: $(BUILD)/5_cts.odb

INPUTS_route := $(BUILD)/5_cts.odb flow/route.tcl $(FLOW_LATE)
$(BUILD)/6_route.odb: $(BUILD)/route.inputs
	$(ROUTER) flow/route.tcl 2>&1 | tee $(LOGS)/6_route.log > /dev/null
route: $(BUILD)/6_route.odb

INPUTS_repair := $(BUILD)/6_route.odb flow/repair.tcl flow/incremental.tcl flow/macro_clock.tcl flow/gated_clock.tcl $(FLOW_LATE)
$(BUILD)/6_repair.odb: $(BUILD)/repair.inputs
	$(ROUTER) flow/repair.tcl 2>&1 | tee $(LOGS)/6_repair.log > /dev/null
repair: $(BUILD)/6_repair.odb

INPUTS_final := $(BUILD)/6_repair.odb flow/final.tcl flow/finish.tcl $(FLOW_LATE)
$(BUILD)/7_final.odb: $(BUILD)/final.inputs
	$(ROUTER) flow/final.tcl 2>&1 | tee $(LOGS)/7_final.log > /dev/null
$(BUILD)/7_final.def $(BUILD)/7_final.v $(BUILD)/7_final.spef: $(BUILD)/7_final.odb
final: $(BUILD)/7_final.odb

INPUTS_gds := $(BUILD)/7_final.def flow/gds.py flow/config.tcl
$(BUILD)/7_final.gds: $(BUILD)/gds.inputs
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/7_final.def --out $@ 2>&1 | tee $(LOGS)/7_gds.log > /dev/null
gds: $(BUILD)/7_final.gds

$(BUILD)/7_final.png: $(BUILD)/7_final.gds flow/picture.py
	$(PYTHON_EXE) flow/picture.py --gds $< --out $@
picture: $(BUILD)/7_final.png
