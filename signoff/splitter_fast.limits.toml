# Specification limits for the splitter's faster speed grade: a 1.6 GHz core clock
# (fabric 800 MHz, half of core) on the outline, memories, ports and every other
# target of the 1.475 GHz grade. The design.json, modes, SDC and files follow the
# implementation in signoff/splitter_fast.toml.

kind = "block"
kit = "asap7"

# planned placed cells at two lanes, the count built (85,000 at the planned four)
cells = 55000

# 3% per rail is shared with the top's M8 and M9 grid: 1% here, 2% for the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# 6 mW for each 256x128 memory, 3 mW for every other memory
[power.macro_mw]
fakeram_256x128 = 6.0
fakeram_256x64 = 3.0
fakeram7_256x34 = 3.0
fakeregfile_128x64 = 3.0

[timing]

# Clocks by mode; the shift clock drives all four clock ports
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_panel"
modes = ["func"]
period_ns = 6.734
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "clk_test"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Functional port budgets
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = "panel_*"
modes = ["func"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# Scan shift budgets, 40% of the test clock each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained output that carries 4K at 120 Hz at the 1.475 GHz grade's cycle budget:
# 2 x 3840 x 2160 pixels in 12,291,667 core cycles
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1350

# Outline of the 1.475 GHz grade (62% utilization on a 2:1 die, 470.88 x 235.44 um),
# so that the faster grade drops into the same place at the top
[[goal]]
figure = "die_area_um2"
max = 111000
