rtl/memories/ICGx1_ASAP7_75t_L.sv
rtl/memories/fakeram_256x128.sv
rtl/memories/fakeram7_256x34.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_256x34.sv
rtl/color_window.sv
rtl/lane.sv
rtl/lane_control.sv
rtl/split_filter.sv
rtl/fetch_color.sv
tests/unit/lanes_tb.sv
