# Revision C has fap_spare's grid, so it takes fap_spare's feed points.
include = ["signoff/fap_metal_eco.limits.toml", "signoff/fap_spare_power.toml", "signoff/fap_common.toml"]
design = "design_revision_c.json"

[[mode]]
name = "func"
sdc = ["constraints/fap_func.sdc", "constraints/fap_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fap_shift.sdc", "constraints/fap_eco.sdc"]

[files]
synth = "build/revc/synth/synth.v"
def = "build/revc/8_eco.def"
gds = "build/revc/8_eco.gds"

[frozen]
start = "build/spare/7_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "revision C is a script on fap_spare's routed layout that makes its change with spare cells and Metal1 to Metal5 alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
