include = ["signoff/fap.limits.toml", "signoff/fap_power.toml", "signoff/fap_common.toml"]
design = "design.json"

# Revision B's constraints are each mode's own file followed by constraints/fap_eco.sdc, which raises the hold
# uncertainty to 60 ps and lowers the data transition limit to 0.8 ns.
[[mode]]
name = "func"
sdc = ["constraints/fap_func.sdc", "constraints/fap_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fap_shift.sdc", "constraints/fap_eco.sdc"]

[vars]
layout = "build/revb/8_eco"

[files]
synth = "build/flow/synth/synth.v"
def = "$layout.def"
gds = "$layout.gds"

[frozen]
start = "build/flow/7_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision B is a script on revision A's routed layout, with no functional change; its clock tree, pins and outline stay as they are"

# Revision A has 145,691 instances besides its 188,151 fill cells. The specification allows 3% of them (4,370)
# added or resized together, and 2% (2,913) moved.
[[goal]]
figure = "cells_added_resized"
value = "cells_added + cells_resized"
max = 4370

[[goal]]
figure = "cells_moved"
max = 2913
