# Splitter, functional mode (ps, fF)
# The flow reads this file before and after the clock tree: clock_tree_built tells which.
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
source /opt/signoff/sdc.tcl

# Speed grade: GRADE, a Tcl or environment variable, sets the core period, and the fabric runs at half the
# core's rate. standard (the default): 1.475 GHz; fast: 1.6 GHz. The crossing bounds below follow the core period.
if {![info exists ::GRADE]} {
  set ::GRADE standard
  if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} { set ::GRADE $::env(GRADE) }
}
if {$::GRADE eq "fast"} {
  set core_period 625.0
} elseif {$::GRADE eq "standard"} {
  set core_period 677.9
} else {
  error "GRADE must be standard or fast, not $::GRADE"
}
set fabric_period [expr {2 * $core_period}]

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
create_clock -name clk_panel -period 6734.0 [get_ports clk_panel]
create_clock -name clk_ring -period 10000.0 [get_ports clk_ring]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -setup 40 [get_clocks {clk_fabric clk_panel clk_ring}]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 40 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_clock_uncertainty -setup 40 -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# Test controls
# Functional mode is defined by test_mode low: clock gates follow their enables and resets come from the synchronizers.
set_case_analysis 0 [get_ports test_mode]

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

# AXI manager (north, fabric clock)
set fabric [at_mean_arrival clk_fabric]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$fabric -max 610 $axi_inputs
set_input_delay {*}$fabric -min 0 $axi_inputs
set_output_delay {*}$fabric -max 610 $axi_outputs
set_output_delay {*}$fabric -min 0 $axi_outputs

# Panel output (east, panel clock)
set panel [at_mean_arrival clk_panel]
set panel_outputs [get_ports panel_*]
set_output_delay {*}$panel -max 2700 $panel_outputs
set_output_delay {*}$panel -min 0 $panel_outputs

# Settings ring (south, ring clock)
set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 5500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan enable outside shift
# scan_en only changes between shift and capture, which the tester paces at the 100 MHz test clock, so half a test period bounds it.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
# Same reason as the bound above: scan_en has no timing relation with the functional clocks.
set_false_path -hold -from [get_ports scan_en]

# Scan data outside shift
# scan_in and scan_out carry data only while scan_en is high, which the functional mode never has, so the tester's shift at 100 MHz bounds them at half a test period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in[*]]
# Same reason as the bound above: scan_in has no timing relation with the functional clocks.
set_false_path -hold -from [get_ports scan_in[*]]
# Same reason as the bound on scan_in: the chains' last flops reach scan_out only through their own clock.
set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out[*]]
# Same reason as the bound above: the tester strobes scan_out on its own clock.
set_false_path -hold -to [get_ports scan_out[*]]

# Resets
set resets [get_ports {rst_core_n rst_fabric_n rst_panel_n rst_ring_n}]
# Resets are asynchronous at the pins and enter through three-flop synchronizers (rst_ring_n also through a two-flop one in pass control), so their arrival only needs a bound of one core period.
set_max_delay $core_period -ignore_clock_latency -from $resets
# Same reason as the bound above: a reset pin has no clock, so hold is met by the synchronizer.
set_false_path -hold -from $resets

# Crossings between the core and the asynchronous domains
# Core to panel: the Gray-coded FIFO write pointer and the flush request pass two-flop synchronizers; one core period keeps the pointer bits within one code step.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_panel]
# Same crossing as the bound above: the synchronizer's first flop takes the hold risk, so no hold relation exists.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_panel]
# Panel to core: the FIFO read pointer in Gray code, the flush acknowledge and the underrun event pass two-flop synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_panel] -to [get_clocks clk_core]
# Same crossing as the bound above: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_panel] -to [get_clocks clk_core]
# Ring to core: held settings qualified by a synchronized commit toggle must settle within one core period, before the toggle passes its synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Same crossing as the bound above: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Core to ring: status bits return through two-flop synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same crossing as the bound above: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Ring to panel: the panel output copies the timing registers only while its own domain is in reset, and the interface keeps them unchanged until three panel cycles after that reset ends, so the copies are static while the panel runs; one panel period bounds them.
set_max_delay 6734.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_panel]
# Same crossing as the bound above: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_panel]
