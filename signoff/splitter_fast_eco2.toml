# Release 1.4 of the 1.6 GHz grade (make GRADE=fast): the port fixes and the re-derived fetch budget, as an ECO on release
# 1.3's routed layout (eco/, specification section "Port fixes and fetch budget"). The limits are the grade's own.
include = ["signoff/splitter_fast.limits.toml", "signoff/splitter_common.toml"]
design = "build/fast/eco2/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "fast" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "fast" }

[files]
synth = "build/fast/eco2/flow/1_synth.v"
def = "build/fast/eco2/backend/6_final.def"
gds = "build/fast/eco2/backend/6_final.gds"

# The ring reset pin also reaches pass control, whose flag holds start at its fall
[[crossing]]
scheme = "synchroniser"
from = ["rst_ring_n"]
to = ["u_pass_control.u_ring_pin_sync.*"]
reason = "the ring reset pin's level into the core through a two-flop synchronizer, so that the flag holds are loaded from the pin's fall rather than from the ring domain's synchronized reset"

# The start is release 1.3's routed layout, which make rebuilds exactly from the frozen sources and eco1.
# The removed cells below are those of the ECO stage's netlist comparison (build/fast/eco2/backend/reports/cones.txt),
# written into this list by eco/frozen_except.py.
[frozen]
start = "build/fast/eco1/backend/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_panel_out.h_active_copy*",
  "u_panel_out.h_total_copy*",
  "u_panel_out.v_active_copy*",
  "u_panel_out.v_total_copy*",
  "u_panel_fifo.read_filled*",
  "u_pass_control.u_ring_pin_sync*",
  "u_pass_control.error_hold*5*",
  "u_pass_control.abandoned_hold*5*",
  "u_pass_control.underrun_hold*5*"
]
reason = "The new registers (the panel output's timing copies, the FIFO's start level, the ring reset pin's synchronizer and the top bit of each flag hold) join the clock leaf nets of their neighbours. The other names are the cells of the old cones that the change leaves without a load, which the ECO stage removes."

# The ECO's own targets (specification, Port fixes and fetch budget)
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
max = 2000
