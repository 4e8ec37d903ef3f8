# Bit 3 never raises irq.
# bench: regfile
s/irq <= |(irq_status \& irq_enable);/irq <= |(irq_status[EVENTS-2:0] \& irq_enable[EVENTS-2:0]);/
