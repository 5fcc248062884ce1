# Registers whose next state the change alters
u_axi_read.error_seen
u_axi_write.error_seen
u_panel_out.underrun_flag
u_pass_control.error_flag
u_pass_control.abandoned_flag
u_pass_control.underrun_flag
u_pass_control.error_hold[0]
u_pass_control.error_hold[1]
u_pass_control.error_hold[2]
u_pass_control.error_hold[3]
u_pass_control.error_hold[4]
u_pass_control.abandoned_hold[0]
u_pass_control.abandoned_hold[1]
u_pass_control.abandoned_hold[2]
u_pass_control.abandoned_hold[3]
u_pass_control.abandoned_hold[4]
u_pass_control.underrun_hold[0]
u_pass_control.underrun_hold[1]
u_pass_control.underrun_hold[2]
u_pass_control.underrun_hold[3]
u_pass_control.underrun_hold[4]
u_ring_node.error_sticky
u_ring_node.underrun_sticky
u_ring_node.abandoned_sticky
u_ring_node.ring_out_data[0]
