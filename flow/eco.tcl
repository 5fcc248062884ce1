# Last timing repair on the routed design: hold and setup on extracted wires, touched nets routed again
source flow/load_corners.tcl
read_db $build/5_2_route.odb
set_dont_use $dont_use
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

source tools/routed_repair.tcl

# Cells added here join the hold-cell book as routed repairs
file copy -force $build/5_1_hold_buffers.txt $build/hold_buffers.txt
set booked [open $build/hold_buffers.txt a]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    puts $booked "[$inst getName] [[$inst getMaster] getName] all eco"
  }
}
close $booked

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
source flow/report_slack.tcl
report_slack $reports/5_3_eco_timing.txt

write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def
