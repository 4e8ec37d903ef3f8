# Revision C's event never reaches the register file.
# bench: regfile
s/assign events = {no_peak, out_overflow/assign events = {1'b0, out_overflow/
