# Global placement, timing-driven, then electrical repair (scan_en and other wide nets get their buffer trees here)
source flow/load.tcl
read_db $build/2_floorplan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# A buffer at every port that switches, also where synthesis joined the port to logic
buffer_ports -inputs -outputs -buffer_cell $port_buffer

set_placement_padding -global -left $place_pad -right $place_pad
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design

# Setup repair against the placed wires, before the rows are legalized
repair_timing -setup

write_db $build/3_place_global.odb
write_def $build/3_place_global.def
