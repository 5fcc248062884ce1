# What both speed grades share: the memories, the scan that layout adds, the allowed latch and constant
# outputs, and the clock-domain crossings. signoff/splitter.toml (1.475 GHz) and signoff/splitter_fast.toml
# (1.6 GHz) include it beside their own limits.

# The core and fabric clocks come from one source at a fixed 2:1 ratio, so their crossings are timed paths
related_clocks = [["clk_core", "clk_fabric"]]

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/memories/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/memories/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x34.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x34.lib" }
model = ["rtl/memories/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/memories/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by place after global placement"


[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk_core to clk_fabric"

[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "every write is one beat, no burst exceeds 16 beats, and every address is 32-byte aligned"


# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_panel_fifo.ack", "u_panel_fifo.flush_req", "u_panel_fifo.read_gray", "u_panel_fifo.want", "u_panel_fifo.write_gray", "u_panel_out.underrun_flag", "u_pass_control.abandoned_flag", "u_pass_control.ack_toggle", "u_pass_control.core_alive", "u_pass_control.core_ready", "u_pass_control.done_toggle", "u_pass_control.error_flag", "u_pass_control.pass_busy", "u_pass_control.underrun_flag", "u_ring_node.commit_toggle", "u_ring_reset.stages[2]"]
reason = "two-flop synchronizers: Gray-coded FIFO pointers, toggles that announce a commit, a subframe or a flush, level status flags (from release 1.3 the three error flags are events held for 32 core cycles, 36 from release 1.4, at least two ring periods, which the sign-off command does not judge and the testbench checks), and the ring's synchronized reset as the core's view of whether the ring is alive"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.stages"]
reason = "reset pin into its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fabric_n"]
to = ["u_fabric_reset.stages"]
reason = "reset pin into its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_panel_n"]
to = ["u_panel_reset.stages"]
reason = "reset pin into its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_ring_reset.stages"]
reason = "reset pin into its domain's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.shadow_*", "u_ring_node.base_halves*"]
to = ["u_pass_control.*"]
reason = "settings held in the ring domain from COMMIT until the core's acknowledgement (the shadow registers and the base-address halves behind the shadow base outputs share one write guard), and taken by the core under a clock gate that the synchronized commit toggle opens"

[[crossing]]
scheme = "static"
from = ["u_ring_node.h_total", "u_ring_node.h_active", "u_ring_node.v_total", "u_ring_node.v_active"]
reason = "panel timing registers, which the panel output copies only while its own domain is in reset and which the interface specification (Registers) keeps unchanged from then until three panel cycles after rst_panel_n rises; a ring reset or write while the panel runs reaches no panel register"
