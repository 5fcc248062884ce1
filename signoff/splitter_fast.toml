# The 1.6 GHz grade (make GRADE=fast). Its design file is design.json with the clock periods of its limits,
# written by scripts/grade_design into the build folder.
include = ["signoff/splitter_fast.limits.toml", "signoff/splitter_common.toml"]
design = "build/fast/design.json"

# GRADE picks the clock periods in constraints/func.sdc
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "fast" }

[files]
synth = "build/fast/flow/1_synth.v"
def = "build/fast/backend/6_final.def"
gds = "build/fast/backend/6_final.gds"
