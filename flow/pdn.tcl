source flow/config.tcl
set build $::env(FLOW_BUILD)

read_db $build/2_scan.odb

# SUPPLY NETS
# The macros' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set macro_cells [join $macro_masters |]

# RAILS, SUPPLY PINS AND MACROS
# TopMetal1 straps run north-south and are the block's supply pins; TopMetal2 is left to the chip. The rails
# join them by via stacks. The macros' supply pins run north-south on Metal4 in pieces of about 19 um, so
# Metal5 straps cross every macro at a short pitch and join them to TopMetal1.
define_pdn_grid -name rails -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid rails -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid rails -layer $supply_pin_layer -width $supply_pin_width -pitch $supply_pin_pitch \
    -offset [expr {$supply_pin_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid rails -layers [list Metal1 $supply_pin_layer]

define_pdn_grid -macro -name macros -cells $macro_cells -grid_over_boundary
add_pdn_stripe -grid macros -layer $strap_layer -width $strap_width -pitch $macro_strap_pitch -offset 2.0
add_pdn_connect -grid macros -layers [list Metal4 $strap_layer]
add_pdn_connect -grid macros -layers [list $strap_layer $supply_pin_layer]
pdngen

# STRAPS OVER THE ROWS
# pdngen takes Metal5 straps that run along the rails for the layer the rails must join and then stops on
# "channels", so these straps are a second grid over the first. Each is centred on a rail of its own net, so the
# rails' via stacks pass through straps of their own net only: the pitch is an even number of rows whose half
# is odd, and row 0 has VSS at its foot. The macros keep their own straps.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name straps -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid straps -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset [expr {2 * 3.78 - $strap_width / 2}]
add_pdn_stripe -grid straps -layer $supply_pin_layer -width $supply_pin_width -pitch $supply_pin_pitch \
    -offset [expr {$supply_pin_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid straps -layers [list $strap_layer $supply_pin_layer]
define_pdn_grid -macro -name macro_keepout -cells $macro_cells -grid_over_boundary -halo 2
add_pdn_connect -grid macro_keepout -layers [list $strap_layer $supply_pin_layer]
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
