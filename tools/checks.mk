# Simulator command lines of the project's own checks. The rest of checks/ names only these variables.

# four-state simulation: FOUR_STATE_SIM --top TOP SOURCES...
# The macro models' timing checks trip in a simulation without delays, so they are off.
FOUR_STATE_SIM = poppy sim --seed 1 --timescale 1ns/1ps +notimingchecks
