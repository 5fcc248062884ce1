# Hand-off views of the routed block for one mode at one corner: MODE, CORNER and VIEWS from the environment
foreach lef $::env(LEF_FILES) { read_lef $lef }
set corner $::env(CORNER)
set mode $::env(MODE)
set libraries $::env([string toupper $corner]_LIBERTY_FILES)
foreach liberty $libraries { read_liberty $liberty }
set platform $::env(PLATFORM)
set build $::env(BUILD)
set reports $::env(REPORTS)
set views $::env(VIEWS)
source flow/settings.tcl
source flow/settings_backend.tcl
file mkdir $views $build/views_work
set suffix [dict get {slow ss fast ff} $corner]
set tag ${mode}_$suffix
read_db $build/6_final.odb

# Extraction as in the final stage; the kit's rules hold one process model, so both corners get the same RC
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
if {$mode eq "func"} { write_spef $views/splitter_$suffix.spef }

# Abstract, and netlists with and without fill and taps
if {$tag eq "func_ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views_work/splitter_abstract.lef
  source flow/views_lef.tcl
  write_verilog -remove_cells $physical_cells $views/splitter.v
  write_verilog -include_pwr_gnd $views/splitter_physical.v
}

# Constraints as signed off, written back by the timer with every budget as a number
set ::clock_tree_built 1
read_sdc -mode $mode constraints/$mode.sdc
if {$corner eq "slow"} { write_sdc -mode $mode $views/splitter_$mode.sdc }

# The model is written without the input drivers, because the model writer counts the clock port's
# driver into every arc; the top brings its own drivers
set model_sdc $build/views_work/${mode}_model.sdc
set source [open constraints/$mode.sdc]
set copy [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} { puts $copy $line }
}
close $source
close $copy
read_sdc -mode model $model_sdc
define_scene model -mode model -liberty $libraries
write_timing_model -scene model -library_name splitter_$tag -cell_name splitter $views/splitter_$tag.lib

# Port timing of the block itself, for the view check
# Read before the tree counts as built, the budgets stay on the clock ports without reference pins. Each checked
# port then gets a zero budget and no uncertainty, so its paths give setup, hold and clock-to-output as the model
# states them. The new scene needs the extraction again, since parasitics go only to the scenes that exist.
set ::clock_tree_built 0
read_sdc -mode ports $model_sdc
set ::clock_tree_built 1
define_scene ports -mode ports -liberty $libraries
set_mode ports
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

if {$mode eq "func"} {
  set checked {axi_* clk_fabric panel_* clk_panel ring_* clk_ring}
} else {
  set checked {axi_* clk_test panel_* clk_test ring_* clk_test scan_in* clk_test scan_out* clk_test}
}
foreach {pattern clock} $checked {
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}
set out [open $reports/7_ports_$tag.txt w]
puts $out "# port direction clock check ps"
foreach {pattern clock} $checked {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
      set path [find_timing_paths -from $port -to [get_clocks $clock] -path_delay max -scenes ports]
      if {$path ne ""} { puts $out [format "%s input %s setup %.2f" $name $clock [expr {$period - [get_property $path slack]}]] }
      set path [find_timing_paths -from $port -to [get_clocks $clock] -path_delay min -scenes ports]
      if {$path ne ""} { puts $out [format "%s input %s hold %.2f" $name $clock [expr {-[get_property $path slack]}]] }
    }
  }
}
# Clock-to-output from the registers only: paths from input ports are arcs of their own in the model
set_false_path -from [all_inputs]
foreach {pattern clock} $checked {
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "output"} {
      set path [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max -scenes ports]
      if {$path ne ""} { puts $out [format "%s output %s late %.2f" $name $clock [get_property $path arrival]] }
      set path [find_timing_paths -from [get_clocks $clock] -to $port -path_delay min -scenes ports]
      if {$path ne ""} { puts $out [format "%s output %s early %.2f" $name $clock [get_property $path arrival]] }
    }
  }
}
close $out
