# REVISION B
# Read after the mode's own constraints, which it tightens in two figures and leaves alone otherwise.

# CLOCKS
# Hold uncertainty rises from 40 to 60 ps for continuous duty beside the furnace.
set_clock_uncertainty -hold 0.06 [all_clocks]

# DESIGN RULES
# Data transitions are held to 0.8 ns, while clock paths keep the 0.5 ns set by the mode's file.
set_max_transition 0.8 [current_design]
