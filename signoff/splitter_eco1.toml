# Release 1.3 of the 1.475 GHz grade: STATUS flags cleared by a write, as an ECO on release 1.2's
# routed layout (eco/, specification section "STATUS flags cleared by a write"). The limits are the grade's own.
include = ["signoff/splitter.limits.toml", "signoff/splitter_common.toml"]
design = "build/eco1/src/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "standard" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "standard" }

[files]
synth = "build/eco1/flow/1_synth.v"
def = "build/eco1/backend/6_final.def"
gds = "build/eco1/backend/6_final.gds"

# The start is release 1.2's routed layout, which make rebuilds exactly from the frozen sources. The
# removed cells below are those of the ECO stage's netlist comparison (build/eco1/backend/reports/cones.txt).
[frozen]
start = "build/backend/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_pass_control.error_hold*",
  "u_pass_control.abandoned_hold*",
  "u_pass_control.underrun_hold*",
  "u_axi_read.error_seen$*",
  "u_axi_write.error_seen$*",
  "u_panel_out.underrun_flag$*",
  "u_pass_control.abandoned_flag$*",
  "u_pass_control.error_flag$*",
  "u_pass_control.underrun_flag$*",
  "u_ring_node.abandoned_sticky$*",
  "u_ring_node.error_sticky$*",
  "u_ring_node.underrun_sticky$*",
  "_159297_",
  "_159298_",
  "_182619_",
  "_194442_",
  "_194443_",
  "_201500_",
  "_201506_",
  "_201508_",
  "_201511_",
  "_201512_",
  "_201513_",
  "_201517_",
  "_201518_",
  "_201519_",
  "_201520_",
  "_201521_",
  "_201522_",
  "_201523_",
  "_201524_",
  "_204051_",
  "_204052_",
  "_204053_",
  "_204085_",
  "_204086_",
  "_204087_",
  "_207894_",
  "_216078_",
  "hold36959",
  "hold36970",
  "hold40568",
  "hold40584",
  "hold41199",
  "hold41206",
  "hold41926",
  "hold41930"
]
reason = "u_pass_control.*_hold*: the 15 new flops of the event holds join the clock leaf nets of their flag registers. The registers whose next state changes take the new netlist's names, so their old names leave and the new ones come (NAME$* covers both). The other names are the cells of the old cones that the change leaves without a load, which the ECO stage removes."

# The ECO's own targets (specification, ECO targets)
[[goal]]
figure = "cells_added"
max = 3000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 5000

[[goal]]
figure = "nets_rerouted"
max = 1000
