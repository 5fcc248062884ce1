# Power grid: M1 and M2 rails, straps on M5, M6 and M7, supply pins on M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The default V6 arrays stand 34 nm apart where the rules want 45, so the cut pitch is set by hand
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macros: their M4 rails join the M5 straps that run over them; the grid halo stays inside the row cut so that the last rail keeps its vias
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -orient {R0 MY} \
  -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x34} \
  -halo "$grid_halo $grid_halo $grid_halo $grid_halo"
add_pdn_stripe -grid macro_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}

# Register files: M5 straps at a quarter of the pitch, since their whole current comes in through M4 rails
define_pdn_grid -name register_file_grid -voltage_domains CORE -macro -orient {R0 MY} \
  -cells {fakeregfile_128x64} -halo "$grid_halo $grid_halo $grid_halo $grid_halo"
add_pdn_stripe -grid register_file_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.0
add_pdn_connect -grid register_file_grid -layers {M4 M5}
add_pdn_connect -grid register_file_grid -layers {M5 M6}

pdngen
