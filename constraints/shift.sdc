# Splitter, scan shift mode (ps, fF)
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
source /opt/signoff/sdc.tcl

# Test clock on all four clock pins
create_clock -name clk_test -period 10000.0 [get_ports {clk_core clk_fabric clk_panel clk_ring}]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

set_clock_uncertainty -setup 40 [get_clocks clk_test]
set_clock_uncertainty -hold 8 [get_clocks clk_test]

# Test controls
# Shift is defined by test_mode high (gates open, resets from their pins) and scan_en high (every scan flop takes its scan input).
set_case_analysis 1 [get_ports test_mode]
# See the line above: scan_en is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Every data port, the resets included, on the test clock
set test [at_mean_arrival clk_test]
set inputs [get_ports -filter "direction == input" {axi_* ring_* scan_in[*] rst_*}]
set outputs [all_outputs]
set_input_delay {*}$test -max 4000 $inputs
set_input_delay {*}$test -min 0 $inputs
set_output_delay {*}$test -max 4000 $outputs
set_output_delay {*}$test -min 0 $outputs
