# Repair behind the clock trees: port budgets follow the trees, then setup at SS and hold at SS and FF in both modes
source flow/load_corners.tcl
read_db $build/4_2_cts.odb
source $platform/setRC.tcl
source tools/estimate_rules.tcl
set_dont_use $dont_use

# The SDC is read again with the trees built, so the port delays take the mean clock arrival as reference
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
define_scene func_slow -mode func -liberty $::env(SLOW_LIBERTY_FILES)
estimate_parasitics -placement

# Setup and electrical repair at the slow corner. Electrical repair passes over nets held by case analysis,
# yet sign-off checks their slew in every mode: test_mode is freed for it, since the tree's gate clones
# hang on its nets (run 26: 0.354 ns at the SE pins of one gate's clones, behind an INVx1)
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes
report_worst_slack -max -digits 1

# Hold: one scene joins at a time, so each delay cell is booked to the mode and corner that first needed it.
# Only the delay cells are offered: the repair otherwise strings BUFx2 cells, which give a third of an HB4's
# delay for 70% of its area, and the 50 ps hold of the memory inputs took over 6% of the cell area that way.
set_dont_use [get_lib_cells BUF*]
unset_dont_use [get_lib_cells $hold_cells]
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set booked [open $build/4_3_hold_buffers.txt w]
puts $booked "# instance master mode corner"
foreach {scene mode corner} {func_slow func slow func_fast func fast shift_slow shift slow shift_fast shift fast} {
  if {$scene ne "func_slow"} {
    define_scene $scene -mode $mode -liberty $::env([string toupper $corner]_LIBERTY_FILES)
    estimate_parasitics -placement
  }
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} { continue }
    dict set before $name 1
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      puts $booked "$name [[$inst getMaster] getName] $mode $corner"
    }
  }
  puts "after hold repair for $scene: hold [sta::worst_slack_cmd min] setup [sta::worst_slack_cmd max]"
}
close $booked

unset_dont_use [get_lib_cells BUF*]
set_dont_use $dont_use

# Delay cells that landed on wide nets are too weak for them: slew and load repair sizes them up
set_mode func
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]

# Legal rows for the new cells
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/4_3_repair.odb
write_def $build/4_3_repair.def
