# IRQ_STATUS bit 3 is set by the framing event in place of the invalid peak.
# bench: regfile
s/assign events = {no_peak, out_overflow/assign events = {framing, out_overflow/
