include = ["signoff/fap_spare.limits.toml", "signoff/fap_spare_power.toml", "signoff/fap_common.toml"]
design = "design.json"

# fap_spare carries the low-power derivative's figures: each mode's own file followed by constraints/fap_eco.sdc,
# which raises the hold uncertainty to 60 ps and lowers the data transition limit to 0.8 ns.
[[mode]]
name = "func"
sdc = ["constraints/fap_func.sdc", "constraints/fap_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fap_shift.sdc", "constraints/fap_eco.sdc"]

[files]
synth = "build/flow/synth/synth.v"
def = "build/spare/7_final.def"
gds = "build/spare/7_final.gds"
