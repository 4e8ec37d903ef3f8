# IRQ_STATUS bit 3 resets to 1.
# bench: regfile
s/^      irq_status <= '0;/      irq_status <= {1'b1, {EVENTS-1{1'b0}}};/
