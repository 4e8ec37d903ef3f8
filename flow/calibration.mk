# RC CALIBRATION
# The flow's wire values and extraction, fitted to sign-off's extraction of revision A, and revision A timed on
# each extraction. Revision A's layout and sign-off's extraction of it are read as they stand and never made from
# here, so that no target below rebuilds a released revision. Their checksums are in the stamp all the same.
.PHONY: calibration correlation correlation-compact

CALIBRATION := build/calibration
SIGNOFF_PARASITICS_FAST = $(dir $(SIGNOFF_PARASITICS))fast_1p32V_m40C.spef
CALIBRATION_SOURCES = $(BUILD)/7_final.def $(BUILD)/7_final.spef $(SIGNOFF_PARASITICS) $(SIGNOFF_PARASITICS_FAST)
export CALIBRATION_BUILD := $(CALIBRATION)

define write_calibration_stamp
@mkdir -p $(@D)
@sha256sum $(sort $(CALIBRATION_INPUTS_$*)) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
$(CALIBRATION)/%.inputs: FORCE
	$(write_calibration_stamp)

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

# COMPACT DERIVATIVE
# The derivative's routed layout timed on sign-off's extraction of it and on the calibrated extraction, in both
# modes, with setup, hold and transitions at each corner in a session of its own. The first pair of sessions, with
# both corners in the functional mode as for revision A, writes the calibrated SPEFs that the others read. Like
# revision A's, the layout and sign-off's SPEFs are read as they stand and only their checksums are stamped, so
# that nothing here rebuilds the derivative or its extraction.
CORRELATION_COMPACT := build/correlation-compact
COMPACT_FIGURES := setup_slow max slow setup_fast max fast hold_slow min slow hold_fast min fast
CALIBRATION_INPUTS_compact = $(COMPACT_BUILD)/7_final.odb $(VIEW_PARASITICS_COMPACT)/slow_1p08V_125C.spef \
    $(VIEW_PARASITICS_COMPACT)/fast_1p32V_m40C.spef flow/rc_calibrated.tcl flow/rc_correlation.tcl \
    flow/rc_correlation.py flow/rc_calibrate.py constraints/fap_shift.sdc constraints/fap_eco.sdc $(FLOW_LATE)
$(CORRELATION_COMPACT)/%.inputs: FORCE
	$(write_calibration_stamp)

define correlate_compact
CALIBRATION_BUILD=$(CORRELATION_COMPACT) CORRELATION_STATE=$$state CORRELATION_MODE=$(1) CORRELATION_CORNER=$(2) \
    CORRELATION_SUFFIX=_$(1)_$(or $(2),both) CORRELATION_LAYOUT=$(COMPACT_BUILD)/7_final \
    CORRELATION_SIGNOFF=$(VIEW_PARASITICS_COMPACT) CORRELATION_FIGURES="$(COMPACT_FIGURES)" \
    $(ROUTER) flow/rc_correlation.tcl > $(CORRELATION_COMPACT)/correlation_$${state}_$(1)_$(or $(2),both).log 2>&1 || exit 1
endef

runs/031-rc-correlation-compact.csv: $(CORRELATION_COMPACT)/compact.inputs
	for state in signoff after; do $(call correlate_compact,func,); done
	for state in signoff after; do $(call correlate_compact,func,slow); done
	for state in signoff after; do $(call correlate_compact,func,fast); done
	for state in signoff after; do $(call correlate_compact,shift,slow); done
	for state in signoff after; do $(call correlate_compact,shift,fast); done
	$(PYTHON_EXE) flow/rc_correlation.py --figures $(CORRELATION_COMPACT) --states signoff after --modes func shift \
	    --names transition_slow transition_fast $(filter setup_% hold_%,$(COMPACT_FIGURES)) \
	    --layout "the compact derivative" --csv $@ --summary $(CORRELATION_COMPACT)/correlation.txt \
	    --signoff-spef $(VIEW_PARASITICS_COMPACT)/slow_1p08V_125C.spef --spef after=$(CORRELATION_COMPACT)/7_final_slow.spef
correlation-compact: runs/031-rc-correlation-compact.csv
