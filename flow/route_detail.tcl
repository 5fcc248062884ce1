# Detailed route on the global routes
source flow/load_corners.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $detail_route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
