# A clear of bit 3 in the cycle of its set wins.
# bench: regfile
s/irq_status <= (irq_status \& ~clear) | caught;/irq_status <= ((irq_status \& ~clear) | caught) \& ~{clear[EVENTS-1], {EVENTS-1{1'b0}}};/
