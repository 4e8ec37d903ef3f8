include = ["signoff/fap.limits.toml", "signoff/fap_power.toml", "signoff/fap_common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/fap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fap_shift.sdc"]

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/7_final.def"
gds = "build/flow/7_final.gds"
