# A write of 1 does not clear IRQ_STATUS bit 3.
# bench: regfile
s/? wdata\[EVENTS-1:0\] : '0;/? {1'b0, wdata[EVENTS-2:0]} : '0;/
