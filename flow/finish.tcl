# Fill, the final database, DEF and netlist, then timing on extracted parasitics in every scene
source flow/load_corners.tcl
read_db $build/5_3_eco.odb

filler_placement $fill_cells
global_connect
check_placement -verbose

# Router markers left on the final wires
detailed_route -check_only -output_drc $reports/6_final_drc.rpt -verbose 1

# The database and DEF are written before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $physical_cells $build/6_final.v

set ::clock_tree_built 1
source flow/scenes.tcl
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
source flow/report_slack.tcl
report_slack $reports/6_final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
