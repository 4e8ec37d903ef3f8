# Bit 3's pulse is not held in clk until an aclk edge takes it.
# bench: regfile
s/caught <= events | (caught \& {EVENTS{!aclken}});/caught <= events | (caught \& {1'b0, {EVENTS-1{!aclken}}});/
