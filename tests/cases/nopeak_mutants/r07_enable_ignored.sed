# Bit 3 raises irq whether IRQ_ENABLE bit 3 is set or not.
# bench: regfile
s/irq <= |(irq_status \& irq_enable);/irq <= |(irq_status \& (irq_enable | {1'b1, {EVENTS-1{1'b0}}}));/
