# The 1.475 GHz grade (make GRADE=standard, the default)
include = ["signoff/splitter.limits.toml", "signoff/splitter_common.toml"]
design = "design.json"

# GRADE picks the clock periods in constraints/func.sdc
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "standard" }

[files]
synth = "build/flow/1_synth.v"
def = "build/backend/6_final.def"
gds = "build/backend/6_final.gds"
