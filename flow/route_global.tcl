# Global route, then overflow and timing on the routes in every scene
source flow/load_corners.tcl
read_db $build/4_3_repair.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/5_1_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
source flow/report_slack.tcl
report_slack $reports/5_1_grt_timing.txt

write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def
