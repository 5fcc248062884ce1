# Hand-off views at one corner: Liberty timing model, SPEF, SDC, and the abstract LEF at the slow corner.
# One corner per session, because with both loaded the fast model takes the slow clock-to-output.
foreach lef $::env(LEF_FILES) { read_lef $lef }
set corner $::env(CORNER)
foreach liberty $::env([string toupper $corner]_LIBERTY_FILES) { read_liberty $liberty }
set platform $::env(PLATFORM)
set build $::env(BUILD)
set views $::env(VIEWS)
source flow/settings.tcl
source flow/settings_backend.tcl
file mkdir $views
read_db $build/6_final.odb

# The port drivers stay out of the model, so that its arcs start at the pins
set ::clock_tree_built 1
set sdc [open constraints/func.sdc]
set copy [open $views/splitter_views.sdc w]
foreach line [split [read $sdc] \n] {
  if {![string match "set_driving_cell *" $line]} { puts $copy $line }
}
close $sdc
close $copy
read_sdc $views/splitter_views.sdc

source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $views/splitter_$corner.spef
read_spef $views/splitter_$corner.spef
write_timing_model -library_name splitter_$corner $views/splitter_$corner.lib

if {$corner eq "slow"} {
  write_sdc $views/splitter.sdc
  write_abstract_lef -bloat_occupied_layers $views/splitter.lef
  write_verilog -remove_cells $physical_cells $views/splitter.v
}
