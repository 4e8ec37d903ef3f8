# IRQ_ENABLE bit 3 reads 0.
# bench: regfile
s/IRQ_ENABLE: rdata = 32'(irq_enable);/IRQ_ENABLE: rdata = 32'(irq_enable[EVENTS-2:0]);/
