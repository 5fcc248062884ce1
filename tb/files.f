tb/axi_memory.sv
tb/axi_protocol_checker.sv
tb/ring_host.sv
tb/panel_monitor.sv
tb/splitter_tb.sv
