current_design splitter
create_clock -name clk_fabric -period 1355.8000 [get_ports {clk_fabric}]
create_clock -name clk_panel -period 6734.0000 [get_ports {clk_panel}]
create_clock -name clk_ring -period 10000.0000 [get_ports {clk_ring}]
set_load -pin_load 5.0000 [get_ports {panel_valid}]
set_load -pin_load 5.0000 [get_ports {axi_arid[0]}]
set_load -pin_load 5.0000 [get_ports {axi_arid[1]}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
