# Timing scenes: both modes at the slow and the fast corner, the functional mode first
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
define_scene func_slow -mode func -liberty $::env(SLOW_LIBERTY_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIBERTY_FILES)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBERTY_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBERTY_FILES)
set_mode func
