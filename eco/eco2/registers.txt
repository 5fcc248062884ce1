# Registers whose next state the change alters, and the new ones
# Panel output: the timing copies, the counters and stages that read them, and the start level
u_panel_out.h_active_copy[0]
u_panel_out.h_active_copy[1]
u_panel_out.h_active_copy[2]
u_panel_out.h_active_copy[3]
u_panel_out.h_active_copy[4]
u_panel_out.h_active_copy[5]
u_panel_out.h_active_copy[6]
u_panel_out.h_active_copy[7]
u_panel_out.h_active_copy[8]
u_panel_out.h_active_copy[9]
u_panel_out.h_active_copy[10]
u_panel_out.h_active_copy[11]
u_panel_out.h_active_copy[12]
u_panel_out.h_active_copy[13]
u_panel_out.h_active_copy[14]
u_panel_out.h_active_copy[15]
u_panel_out.h_total_copy[0]
u_panel_out.h_total_copy[1]
u_panel_out.h_total_copy[2]
u_panel_out.h_total_copy[3]
u_panel_out.h_total_copy[4]
u_panel_out.h_total_copy[5]
u_panel_out.h_total_copy[6]
u_panel_out.h_total_copy[7]
u_panel_out.h_total_copy[8]
u_panel_out.h_total_copy[9]
u_panel_out.h_total_copy[10]
u_panel_out.h_total_copy[11]
u_panel_out.h_total_copy[12]
u_panel_out.h_total_copy[13]
u_panel_out.h_total_copy[14]
u_panel_out.h_total_copy[15]
u_panel_out.v_active_copy[0]
u_panel_out.v_active_copy[1]
u_panel_out.v_active_copy[2]
u_panel_out.v_active_copy[3]
u_panel_out.v_active_copy[4]
u_panel_out.v_active_copy[5]
u_panel_out.v_active_copy[6]
u_panel_out.v_active_copy[7]
u_panel_out.v_active_copy[8]
u_panel_out.v_active_copy[9]
u_panel_out.v_active_copy[10]
u_panel_out.v_active_copy[11]
u_panel_out.v_active_copy[12]
u_panel_out.v_active_copy[13]
u_panel_out.v_active_copy[14]
u_panel_out.v_active_copy[15]
u_panel_out.v_total_copy[0]
u_panel_out.v_total_copy[1]
u_panel_out.v_total_copy[2]
u_panel_out.v_total_copy[3]
u_panel_out.v_total_copy[4]
u_panel_out.v_total_copy[5]
u_panel_out.v_total_copy[6]
u_panel_out.v_total_copy[7]
u_panel_out.v_total_copy[8]
u_panel_out.v_total_copy[9]
u_panel_out.v_total_copy[10]
u_panel_out.v_total_copy[11]
u_panel_out.v_total_copy[12]
u_panel_out.v_total_copy[13]
u_panel_out.v_total_copy[14]
u_panel_out.v_total_copy[15]
u_panel_out.h[0]
u_panel_out.h[1]
u_panel_out.h[2]
u_panel_out.h[3]
u_panel_out.h[4]
u_panel_out.h[5]
u_panel_out.h[6]
u_panel_out.h[7]
u_panel_out.h[8]
u_panel_out.h[9]
u_panel_out.h[10]
u_panel_out.h[11]
u_panel_out.h[12]
u_panel_out.h[13]
u_panel_out.h[14]
u_panel_out.h[15]
u_panel_out.v[0]
u_panel_out.v[1]
u_panel_out.v[2]
u_panel_out.v[3]
u_panel_out.v[4]
u_panel_out.v[5]
u_panel_out.v[6]
u_panel_out.v[7]
u_panel_out.v[8]
u_panel_out.v[9]
u_panel_out.v[10]
u_panel_out.v[11]
u_panel_out.v[12]
u_panel_out.v[13]
u_panel_out.v[14]
u_panel_out.v[15]
u_panel_out.peek_stage[0]
u_panel_out.showing
u_panel_out.phase
u_panel_out.underrun_flag
u_panel_out.valid_stage[0]
u_panel_out.phase_stage[0]
# Panel FIFO: the start level, and the read pointer and flush that follow the panel output
u_panel_fifo.read_filled
u_panel_fifo.read_ptr[0]
u_panel_fifo.read_ptr[1]
u_panel_fifo.read_ptr[2]
u_panel_fifo.read_ptr[3]
u_panel_fifo.read_ptr[4]
u_panel_fifo.read_ptr[5]
u_panel_fifo.read_ptr[6]
u_panel_fifo.read_ptr[7]
u_panel_fifo.want
u_panel_fifo.u_half_0.ren_q
u_panel_fifo.u_half_1.ren_q
# Read port: the drain waits for open writes
u_axi_read.draining
# Pass control: the ring reset pin's synchronizer and the longer holds
u_pass_control.u_ring_pin_sync.stage_1
u_pass_control.u_ring_pin_sync.q
u_pass_control.error_hold[0]
u_pass_control.error_hold[1]
u_pass_control.error_hold[2]
u_pass_control.error_hold[3]
u_pass_control.error_hold[4]
u_pass_control.error_hold[5]
u_pass_control.abandoned_hold[0]
u_pass_control.abandoned_hold[1]
u_pass_control.abandoned_hold[2]
u_pass_control.abandoned_hold[3]
u_pass_control.abandoned_hold[4]
u_pass_control.abandoned_hold[5]
u_pass_control.underrun_hold[0]
u_pass_control.underrun_hold[1]
u_pass_control.underrun_hold[2]
u_pass_control.underrun_hold[3]
u_pass_control.underrun_hold[4]
u_pass_control.underrun_hold[5]
u_pass_control.error_flag
u_pass_control.abandoned_flag
u_pass_control.underrun_flag
# Vote: the fetch budget's charges and credit
u_vote.choice_charge[2][0]
u_vote.choice_charge[2][1]
u_vote.choice_charge[2][2]
u_vote.choice_charge[2][3]
u_vote.choice_charge[2][4]
u_vote.choice_charge[2][5]
u_vote.choice_charge[2][6]
u_vote.choice_charge[2][7]
u_vote.choice_charge[2][8]
u_vote.choice_charge[2][9]
u_vote.credit_in[0]
u_vote.credit_in[10]
u_vote.credit_in[11]
u_vote.credit_in[12]
u_vote.credit_in[13]
u_vote.credit_in[14]
u_vote.credit_in[1]
u_vote.credit_in[2]
u_vote.credit_in[3]
u_vote.credit_in[4]
u_vote.credit_in[5]
u_vote.credit_in[6]
u_vote.credit_in[7]
u_vote.credit_in[8]
u_vote.credit_in[9]
u_vote.left_charge[0]
u_vote.left_charge[1]
u_vote.left_charge[2]
u_vote.left_charge[3]
u_vote.left_charge[4]
u_vote.left_charge[5]
u_vote.left_charge[6]
u_vote.left_charge[7]
u_vote.shared_charge[0]
u_vote.shared_charge[1]
u_vote.shared_charge[2]
u_vote.shared_charge[3]
u_vote.shared_charge[4]
u_vote.shared_charge[5]
u_vote.shared_charge[6]
u_vote.shared_charge[7]
