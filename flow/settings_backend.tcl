# Back-end settings, by stage

# Scan chains
set scan_chain_count 16
set scan_domain_order {clk_core clk_fabric clk_panel clk_ring}
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_band_height 2.16
# A chain may not end on the first stage of a synchronizer (sync_bit stage_1, reset_sync stages[0])
set scan_first_stage_pattern {\.stage_1\$|\.stages\\?\[0\\?\]\$}

# Clock tree: one Vt class (LVT) for buffers, inverters and the RTL's clock gates
set clock_vt_suffix _ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set macro_leaf_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40
set clock_sink_cluster 20
set clock_sink_diameter 30
# Macro clock pins and the input pins that each one times
set macro_clock_inputs {clk * wclk w* rclk r*}

# Repair after the tree
set setup_margin 0
set setup_passes 4
set hold_buffer_percent 20
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing: M1 only for pin access, so that the cells' own M1 stays clear; M8 and M9 belong to the top's grid
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
set detail_route_iterations 64

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
