# Simulator command lines of the project's own checks. The rest of checks/ names only these variables.

# four-state simulation: FOUR_STATE_SIM --top TOP SOURCES...
# The macro models' timing checks trip in a simulation without delays, so they are off.
FOUR_STATE_SIM = poppy sim --seed 1 --timescale 1ns/1ps +notimingchecks

# unit benches: UNIT_SIM --top TOP SOURCES..., and UNIT_SIM_REVISION_C with revision C's macro
# Flops start at 0. The reset synchronizers have no reset pin, so from X the macro wrappers' read-spacing
# assertions fire before the first reset reaches them.
UNIT_SIM = poppy sim --seed 1 --timescale 1ns/1ps +notimingchecks --x-initial 0 --threads 1 --build-threads 4
UNIT_SIM_REVISION_C = $(UNIT_SIM) $(foreach define,$(REVISION_C_DEFINES),-D $(define))
