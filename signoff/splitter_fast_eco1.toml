# Release 1.3 of the 1.6 GHz grade (make GRADE=fast): STATUS flags cleared by a write, as an ECO on release 1.2's
# routed layout (eco/, specification section "STATUS flags cleared by a write"). The limits are the grade's own.
include = ["signoff/splitter_fast.limits.toml", "signoff/splitter_common.toml"]
design = "build/fast/eco1/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "fast" }

[files]
synth = "build/fast/eco1/flow/1_synth.v"
def = "build/fast/eco1/backend/6_final.def"
gds = "build/fast/eco1/backend/6_final.gds"

# The start is release 1.2's routed layout, which make rebuilds exactly from the frozen sources. The
# removed cells below are those of the ECO stage's netlist comparison (build/fast/eco1/backend/reports/cones.txt).
[frozen]
start = "build/fast/backend/6_final.def"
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
  "_159134_",
  "_159135_",
  "_181253_",
  "_181267_",
  "_181268_",
  "_181271_",
  "_181275_",
  "_193248_",
  "_200135_",
  "_200136_",
  "_200138_",
  "_200141_",
  "_200142_",
  "_200146_",
  "_200147_",
  "_200150_",
  "_200151_",
  "_200152_",
  "_200153_",
  "_200154_",
  "_200155_",
  "_202718_",
  "_202719_",
  "_202720_",
  "_202744_",
  "_202745_",
  "_202746_",
  "_217112_",
  "hold40423",
  "hold48241",
  "hold48321",
  "hold48876",
  "hold49017",
  "remap28391"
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
