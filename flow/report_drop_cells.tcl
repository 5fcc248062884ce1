# Cells with the worst static drop from sign-off's voltage tables, and the strong cells beside the macros
# (design review finding U4): STAGE, DROP_DIR (the folder holding VDD.voltage.csv and VSS.voltage.csv) and
# DROP_REPORT from the environment. Strong cells are those of drive strength 10 and up; a cell is beside a
# macro where its rows overlap the macro's and it stands less than 6 um off the macro's left or right edge.
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_db $::env(BUILD)/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set supply_voltage 0.7
set listed 12

proc strength {master} {
  if {[regexp {x(\d+)(p\d+)?(f|DC)?_ASAP7} $master -> whole]} { return $whole }
  return 0
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [list [$inst getName] [$inst getBBox]] }
}
if {[llength $macros] == 0} { error "no macro in $::env(STAGE)" }

# Distance in um from a cell to the nearest macro edge that its rows face, and that macro
proc beside_macro {inst} {
  set box [$inst getBBox]
  set best 1e9
  set name -
  foreach entry $::macros {
    lassign $entry macro_name macro
    if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} { continue }
    if {[$box xMin] >= [$macro xMax]} {
      set gap [expr {([$box xMin] - [$macro xMax]) / double($::dbu)}]
    } elseif {[$box xMax] <= [$macro xMin]} {
      set gap [expr {([$macro xMin] - [$box xMax]) / double($::dbu)}]
    } else {
      continue
    }
    if {$gap < $best} { set best $gap; set name $macro_name }
  }
  return [list $best $name]
}

set out [open $::env(DROP_REPORT) w]
puts $out "# $::env(STAGE): worst static drop by cell from [file normalize $::env(DROP_DIR)]"
foreach net {VDD VSS} {
  set file $::env(DROP_DIR)/$net.voltage.csv
  if {![file exists $file]} { error "no $file" }
  set source [open $file]
  gets $source header
  if {![string match "Instance,Terminal,Layer,X location,Y location,Voltage*" $header]} { error "unexpected header in $file: $header" }
  set worst [dict create]
  while {[gets $source line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {![string is double -strict $voltage]} { error "unparsed line in $file: $line" }
    set drop [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
    if {![dict exists $worst $name] || $drop > [dict get $worst $name]} { dict set worst $name $drop }
  }
  close $source
  if {[dict size $worst] == 0} { error "no cell in $file" }
  set ranked [lsort -stride 2 -index 1 -real -decreasing $worst]
  puts $out [format "%-4s %-44s %-24s %8s %8s %10s  %s" net cell master drop_mV strength macro_gap nearest_macro]
  foreach {name drop} [lrange $ranked 0 [expr {2 * $listed - 1}]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts $out [format "%-4s %-44s %-24s %8.2f" $net $name (not_in_database) [expr {1000 * $drop}]]
      continue
    }
    set master [[$inst getMaster] getName]
    lassign [beside_macro $inst] gap macro
    puts $out [format "%-4s %-44s %-24s %8.2f %8s %10s  %s" $net $name $master [expr {1000 * $drop}] [strength $master] \
      [expr {$gap > 1e8 ? "-" : [format %.2f $gap]}] $macro]
  }
}

# Strong cells of strength 10 and up within 6 um of a macro's left or right edge
set counts [dict create]
set near {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [strength $master] < 10} { continue }
  lassign [beside_macro $inst] gap macro
  if {$gap < 6.0} {
    dict incr counts $master
    lappend near [list [$inst getName] $master $gap $macro]
  }
}
puts $out "# strong cells (strength 10 and up) less than 6 um off a macro's side: [llength $near]"
dict for {master number} $counts { puts $out [format "count %-24s %6d" $master $number] }
foreach entry [lsort -real -index 2 $near] {
  lassign $entry name master gap macro
  puts $out [format "near  %-44s %-24s %6.2f  %s" $name $master $gap $macro]
}
close $out
