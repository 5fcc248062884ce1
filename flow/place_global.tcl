# Global placement, timing-driven, then electrical repair (scan_en and other wide nets get their buffer trees here)
source flow/load.tcl
read_db $build/2_floorplan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# A buffer at every port that switches, also where synthesis joined the port to logic
buffer_ports -inputs -outputs -buffer_cell $port_buffer
# test_mode is skipped there, being held by case analysis, yet it reaches every clock gate and reset bypass
insert_buffer -net test_mode -buffer_cell $port_buffer -buffer_name test_mode_buffer

set_placement_padding -global -left $place_pad -right $place_pad
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
# Electrical repair passes over nets held by case analysis, so test_mode is freed for it to get its buffer tree
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]

# Setup repair against the placed wires, before the rows are legalized
repair_timing -setup

write_db $build/3_place_global.odb
write_def $build/3_place_global.def
