# IRQ_ENABLE bit 3 resets to 1.
# bench: regfile
s/^      irq_enable <= '0;/      irq_enable <= {1'b1, {EVENTS-1{1'b0}}};/
