# Global route, then overflow and timing on the routes in every scene
source flow/load_corners.tcl
read_db $build/4_3_repair.odb
set_dont_use $dont_use
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform/setRC.tcl
source tools/estimate_rules.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Register-file pin columns closed on M5: a via on one of their pins spreads M4 onto the macro's own rail
# 24 nm behind it, so the router has to reach each pin on M4 from outside
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set access_layer [$tech findLayer $pin_access_layer]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $pin_access_masters} { continue }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} { lappend pins [$iterm getBBox] }
  }
  set x_low [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]
  set x_high [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]]
  set outline [$inst getBBox]
  set reach [expr {round($pin_access_reach * $dbu)}]
  odb::dbObstruction_create $block $access_layer [expr {$x_low - $reach}] [$outline yMin] \
    [expr {$x_high + $reach}] [$outline yMax]
}
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/5_1_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
source flow/clock_trim.tcl

# Setup, then hold again on the routes, which moved the fast corner most; the delay cells are booked to every scene
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin -max_passes $setup_passes
set_dont_use [get_lib_cells BUF*]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
unset_dont_use [get_lib_cells BUF*]
set_dont_use $dont_use
set_mode func
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
file copy -force $build/4_3_hold_buffers.txt $build/5_1_hold_buffers.txt
set booked [open $build/5_1_hold_buffers.txt a]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    puts $booked "[$inst getName] [[$inst getMaster] getName] all routed"
  }
}
close $booked
estimate_parasitics -global_routing

source flow/report_slack.tcl
report_slack $reports/5_1_grt_timing.txt

write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def
