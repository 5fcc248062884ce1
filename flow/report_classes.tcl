# Setup and hold slack by path class, one corner a session, both modes: STAGE, CORNER and GRADE from the
# environment (GRADE picks the clock periods in constraints/func.sdc). Clock gate enables, which are checked at
# the gate's clock pin, are a class of their own. Parasitics are extracted from the routed
# wires. For each mode and class the report gives the worst slack and the endpoints past 0, -10, -30 and -60 ps.
foreach lef $::env(LEF_FILES) { read_lef $lef }
set corner $::env(CORNER)
set libraries $::env([string toupper $corner]_LIBERTY_FILES)
foreach liberty $libraries { read_liberty $liberty }
set build $::env(BUILD)
set reports $::env(REPORTS)
file mkdir $reports
read_db $build/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
define_scene func_$corner -mode func -liberty $libraries
define_scene shift_$corner -mode shift -liberty $libraries
source $::env(PLATFORM)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules -for_timing

set block [ord::get_db_block]
proc on_macro {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} { return 0 }
  set inst [$::block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# A path's class: the first rule that holds, in this order
proc path_class {mode path} {
  if {$mode eq "shift"} { return scan }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set launch [get_name [get_property $path startpoint_clock]]
  set capture [get_name [get_property $path endpoint_clock]]
  if {[dict exists $::port_names $from]} { return port_input }
  if {[dict exists $::port_names $to]} { return port_output }
  if {$launch ne $capture} {
    if {"$launch $capture" eq "clk_fabric clk_core"} { return fabric_to_core }
    if {"$launch $capture" eq "clk_core clk_fabric"} { return core_to_fabric }
    return crossing
  }
  if {[string match */ENA $to]} { return clock_gate_enable }
  if {[on_macro $from]} { return macro_read }
  if {[on_macro $to]} { return macro_write }
  if {$capture eq "clk_core" && [string match u_matcher.* $from] && [string match u_matcher.* $to]} { return recursion_loop }
  return "${capture}_internal"
}

set classes {port_input port_output fabric_to_core core_to_fabric crossing clock_gate_enable macro_read macro_write recursion_loop
  clk_core_internal clk_fabric_internal clk_panel_internal clk_ring_internal scan}
set units [dict create]
set ::port_names [dict create]
foreach port [get_ports *] { dict set ::port_names [get_full_name $port] 1 }
set out [open $reports/classes_$::env(GRADE)_$corner.txt w]
puts $out "# grade $::env(GRADE), corner $corner, $::env(STAGE) with extracted parasitics; slack in ps, over the endpoints within 150 ps"
puts $out [format "%-6s %-5s %-20s %9s %8s %8s %8s %8s  %s" mode check class worst "<0" "<-10" "<-30" "<-60" worst_endpoint]
foreach mode {func shift} {
  set scene ${mode}_$corner
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach class $classes {
      dict set worst $class 1e30
      dict set where $class ""
      foreach limit {0 -10 -30 -60} { dict set count $class,$limit 0 }
    }
    # Every endpoint within 150 ps of failing gives its worst path
    foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max 150 -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set class [path_class $mode $path]
      set slack [get_property $path slack]
      if {$slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set where $class [get_full_name [get_property $path endpoint]]
      }
      foreach limit {0 -10 -30 -60} {
        if {$slack < $limit} { dict incr count $class,$limit }
      }
      # Failing endpoints by the unit that holds them
      if {$slack < 0} {
        set to [get_full_name [get_property $path endpoint]]
        set unit [lindex [split $to ./] 0]
        dict incr units "$mode $check $class|$unit"
      }
    }
    foreach class $classes {
      if {[dict get $worst $class] > 1e29} { continue }
      puts $out [format "%-6s %-5s %-20s %9.1f %8d %8d %8d %8d  %s" $mode $check $class [dict get $worst $class] \
        [dict get $count $class,0] [dict get $count $class,-10] [dict get $count $class,-30] [dict get $count $class,-60] \
        [dict get $where $class]]
    }
    # The worst path of the mode, in full
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
    if {[llength $paths]} {
      puts $out "# worst $check path, $mode"
      close $out
      report_checks -path_delay $side -scenes $scene -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
        >> $reports/classes_$::env(GRADE)_$corner.txt
      set out [open $reports/classes_$::env(GRADE)_$corner.txt a]
    }
  }
}
puts $out "# failing endpoints by unit"
dict for {key number} $units {
  lassign [split $key |] where unit
  puts $out [format "unit %-30s %-24s %6d" $where $unit $number]
}
close $out

# The AXI write data registers one by one (design review finding U1): core-to-fabric paths launched on the core
# tree and captured on the fabric tree, whose hold cells sit on the data pin that setup also needs. Setup and
# hold slack of each endpoint in both modes at this corner; an endpoint that a scene does not time says so.
set registers [get_cells u_axi_write.w_data*]
if {[llength $registers] == 0} { error "no u_axi_write.w_data registers in $::env(STAGE)" }
set table [dict create]
foreach mode {func shift} {
  foreach side {max min} {
    foreach path [find_timing_paths -to $registers -path_delay $side -scenes ${mode}_$corner -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_full_name [get_property $path endpoint]]
      dict set table $pin $mode,$side [get_property $path slack]
      dict set table $pin $mode,$side,from [get_full_name [get_property $path startpoint]]
    }
  }
}
if {[dict size $table] == 0} { error "no timed endpoint on the u_axi_write.w_data registers" }
set out [open $reports/classes_$::env(GRADE)_${corner}_w_data.txt w]
puts $out "# grade $::env(GRADE), corner $corner, $::env(STAGE) with extracted parasitics: u_axi_write.w_data endpoints, slack in ps"
puts $out [format "%-40s %10s %10s %10s %10s  %s" endpoint func_setup func_hold shift_setup shift_hold func_setup_startpoint]
set rows {}
foreach pin [dict keys $table] {
  set row [list $pin]
  foreach key {func,max func,min shift,max shift,min} {
    lappend row [expr {[dict exists $table $pin $key] ? [format %.1f [dict get $table $pin $key]] : "untimed"}]
  }
  lappend row [expr {[dict exists $table $pin func,max,from] ? [dict get $table $pin func,max,from] : "-"}]
  lappend rows $row
}
# Worst functional setup first
foreach row [lsort -real -index 1 [lmap r $rows {expr {[lindex $r 1] eq "untimed" ? [lreplace $r 1 1 1e9] : $r}}]] {
  if {[lindex $row 1] == 1e9} { set row [lreplace $row 1 1 untimed] }
  puts $out [format "%-40s %10s %10s %10s %10s  %s" {*}$row]
}
close $out
set out [open $reports/classes_$::env(GRADE)_$corner.txt a]
puts $out "# w_data endpoints: [dict size $table], table in classes_$::env(GRADE)_${corner}_w_data.txt"
close $out
