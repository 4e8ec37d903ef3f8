# IRQ_ENABLE bit 3 ignores writes.
# bench: regfile
s/irq_enable <= wdata\[EVENTS-1:0\];/irq_enable <= {1'b0, wdata[EVENTS-2:0]};/
