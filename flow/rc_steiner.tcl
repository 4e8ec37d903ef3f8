source flow/config.tcl
source flow/libraries.tcl
set build $::env(FLOW_BUILD)
set calibration $::env(CALIBRATION_BUILD)

# REVISION A
read_db $build/7_final.odb
read_libraries $slow_corner $slow_corner

# STEINER LENGTHS
# With 1 fF a um and next to no resistance, each net's capacitance in the placement estimate is its Steiner length
# in um, which the wire values for placement are fitted on.
set_wire_rc -signal -resistance 1e-12 -capacitance 1e-3
set_wire_rc -clock -resistance 1e-12 -capacitance 1e-3
estimate_parasitics -placement -spef_file $calibration/steiner.spef
