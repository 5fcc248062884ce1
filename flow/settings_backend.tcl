# Back-end settings, by stage

# Scan chains
set scan_chain_count 16
# Groups of domains that may share a chain: only the synchronous core and fabric
set scan_domain_groups {{clk_core clk_fabric} {clk_panel} {clk_ring}}
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_port_buffer BUFx2_ASAP7_75t_L
set scan_band_height 2.16
# Shift paths into a flop clocked later than its feeder need delay; at 5 ps of SS skew the step stays under the hold margin at FF
set scan_order_window 5
# A chain may not end on the first stage of a synchronizer (sync_bit stage_1, reset_sync stages[0])
set scan_first_stage_pattern {\.stage_1\$|\.stages\\?\[0\\?\]\$}

# Clock tree: one Vt class for buffers and clock gates. SLVT, because an LVT tree reached 385 ps at the
# 99th percentile of clk_core's registers at SS before routing, over the 380 ps insertion limit.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_gates_barred {ICG*_ASAP7_75t_L ICG*_ASAP7_75t_R}
set macro_leaf_buffer BUFx16f_ASAP7_75t_SL
# A gated macro's own gate copy also clocks the pin registers moved to it: an ICGx4 with ten of them gave
# 68 ps of clock slew at TT against 60 (run 29)
set macro_leaf_gate ICGx8DC_ASAP7_75t_SL
set macro_register_reach 40
set macro_buffer_setback 6
# Cells of these strengths stay as far off any macro in x
set strong_cells {BUFx12f_* BUFx16f_* ICGx5* ICGx6p67DC_* ICGx8DC_*}
set strong_cell_setback 6
set macro_level_bias 2
set clock_balance {{clk_fabric clk_core} {clk_ring clk_core} {clk_panel clk_core}}
set clock_balance_buffers 16
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_balance_tolerance 8
# Wire estimates before routing follow the extraction rules: on a routed layout they came within -3 to +11 ps
# of the extracted clock arrivals at SS, where M5's resistance on every clock wire overstated them by 2 to 48 ps
set estimate_rules rcx_patterns.rules
set clock_max_skew 30
set clock_sink_cluster 24
set clock_gate_region 60
set clock_gate_strong ICGx8DC_ASAP7_75t_SL
set clock_sink_diameter 40
set clock_max_slew 50
# Macro clock pins and the input pins that each one times
set macro_clock_inputs {clk * wclk w* rclk r*}

# Repair after the tree
set setup_margin 20
set setup_passes 4
set hold_buffer_percent 20
set hold_margin 12
# On global routes the estimate came within 2.5 ps of extraction (run 25), so only ends under the routed repair's margin get cells there
set route_hold_margin 5
set route_setup_margin 10
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing: M1 only for pin access, so that the cells' own M1 stays clear; M8 and M9 belong to the top's grid
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
# Clock trim on the global routes: leaves 25 ps past the median get stronger drivers or are fed a level
# higher (kept if they gain 3 ps), then leaves more than 44 ps before the latest sink and 12 ps before the
# median get up to 3 delay cells of about 12 ps each, in 2 rounds
set clock_trim_clocks {clk_core}
set clock_trim_late 25
set clock_trim_refeed 3
set clock_trim_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Levels that the trim sizes above a late leaf, the leaf's own driver included
set clock_trim_levels 2
# Clock gate leaves are not sized by the trim unless a grade lists their sizes here
set clock_trim_gate_sizes {}
# A grade may have the trim undo a refeed that makes the clock's latest sink later (flow/clock_trim.tcl)
set clock_trim_refeed_guard 0
set clock_trim_skew 44
set clock_trim_early 12
set clock_trim_step 12
set clock_trim_cells 3
set clock_trim_rounds 2
# Masters whose M4 edge pins stand 24 nm in front of their own rails, and the width closed on each side of the pins
set pin_access_masters {fakeregfile_128x64}
set pin_access_layer M5
set pin_access_reach 0.048
set detail_route_iterations 64

# Repair on the routed wires
set eco_setup_margin 5
set eco_hold_margin 10

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]

# A speed grade's own settings, where it has any (flow/grade_<GRADE>.tcl), come last and may change the above
if {[info exists ::env(GRADE)] && [file exists flow/grade_$::env(GRADE).tcl]} { source flow/grade_$::env(GRADE).tcl }
