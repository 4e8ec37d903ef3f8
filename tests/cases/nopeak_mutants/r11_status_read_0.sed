# IRQ_STATUS bit 3 reads 0.
# bench: regfile
s/IRQ_STATUS: rdata = 32'(irq_status);/IRQ_STATUS: rdata = 32'(irq_status[EVENTS-2:0]);/
