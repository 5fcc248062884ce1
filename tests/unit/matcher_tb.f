rtl/memories/fakeram_256x64.sv
rtl/memories/fakeram7_256x34.sv
rtl/memories/ICGx1_ASAP7_75t_L.sv
rtl/sram_256x64.sv
rtl/sram_256x34.sv
rtl/clock_gate.sv
rtl/luma_window.sv
rtl/vector_rows.sv
rtl/fetch_luma.sv
rtl/fetch_vectors.sv
rtl/matcher.sv
rtl/vote.sv
tests/unit/read_server.sv
tests/unit/matcher_tb.sv
