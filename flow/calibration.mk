# RC CALIBRATION
# The flow's wire values and extraction, fitted to sign-off's extraction of revision A, and revision A timed on
# each extraction. Revision A's layout and sign-off's extraction of it are read as they stand and never made from
# here, so that no target below rebuilds a released revision. Their checksums are in the stamp all the same.
.PHONY: calibration correlation

CALIBRATION := build/calibration
SIGNOFF_PARASITICS_FAST = $(dir $(SIGNOFF_PARASITICS))fast_1p32V_m40C.spef
CALIBRATION_SOURCES = $(BUILD)/7_final.def $(BUILD)/7_final.spef $(SIGNOFF_PARASITICS) $(SIGNOFF_PARASITICS_FAST)
export CALIBRATION_BUILD := $(CALIBRATION)

$(CALIBRATION)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(CALIBRATION_INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The generated file is committed, and no stage remakes it: it changes only here.
calibration:
	@mkdir -p $(CALIBRATION)
	$(ROUTER) flow/rc_steiner.tcl > $(CALIBRATION)/rc_steiner.log 2>&1
	$(PYTHON_EXE) flow/rc_calibrate.py --def $(BUILD)/7_final.def --flow-spef $(BUILD)/7_final.spef \
	    --steiner-spef $(CALIBRATION)/steiner.spef \
	    --signoff-spef slow=$(SIGNOFF_PARASITICS) --signoff-spef fast=$(SIGNOFF_PARASITICS_FAST) \
	    --out flow/rc_calibrated.tcl --report $(CALIBRATION)/rc_fit.txt > $(CALIBRATION)/rc_calibrate.log

# Sign-off's extraction read in the router's timer, the flow's extraction as it is, the calibrated one, and
# global-route estimates with the platform's and the calibrated wire values
CORRELATION_STATES := signoff before after estimate_before estimate_after
CALIBRATION_INPUTS_correlation = $(CALIBRATION_SOURCES) $(BUILD)/7_final.odb flow/rc_calibrated.tcl \
    flow/rc_correlation.tcl flow/rc_correlation.py flow/rc_calibrate.py constraints/fap_eco.sdc $(FLOW_LATE)
runs/024-rc-calibration.csv: $(CALIBRATION)/correlation.inputs
	for state in $(CORRELATION_STATES); do \
	    CORRELATION_STATE=$$state $(ROUTER) flow/rc_correlation.tcl > $(CALIBRATION)/correlation_$$state.log 2>&1 || exit 1; \
	done
	$(PYTHON_EXE) flow/rc_correlation.py --figures $(CALIBRATION) --states $(CORRELATION_STATES) --csv $@ \
	    --summary $(CALIBRATION)/correlation.txt --signoff-spef $(SIGNOFF_PARASITICS) \
	    --spef before=$(BUILD)/7_final.spef --spef after=$(CALIBRATION)/7_final_slow.spef
correlation: runs/024-rc-calibration.csv
