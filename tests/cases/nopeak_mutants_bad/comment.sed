# A mutant that changes only a comment survives, and the check must fail on it.
# bench: regfile
s|// Revision C adds the invalid-peak event as bit 3.|// Revision C adds the invalid-peak event as the top bit.|
