# Placed timing at the slow corner: worst slack and total negative slack per clock, setup and hold
source flow/load.tcl
read_db $build/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set out [open $reports/3_place_timing.txt w]
puts $out [format "%-12s %12s %12s %10s %12s %12s" clock setup_wns setup_tns failing hold_wns hold_tns]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 1e30
  set total 0.0
  set failing 0
  set hold_worst 1e30
  set hold_total 0.0
  foreach pin [all_registers -clock $name -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack < 1e29} {
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
    }
    set slack [get_property $pin slack_min]
    if {$slack < 1e29} {
      set hold_worst [expr {min($hold_worst, $slack)}]
      if {$slack < 0} { set hold_total [expr {$hold_total + $slack}] }
    }
  }
  puts $out [format "%-12s %12.1f %12.1f %10d %12.1f %12.1f" $name $worst $total $failing $hold_worst $hold_total]
}
puts $out ""
foreach {side name} {max setup min hold} {
  set wns [expr {1e12 * [sta::worst_slack_cmd $side]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
  puts $out [format "design %-5s wns %.1f ps tns %.1f ps" $name $wns $tns]
}
close $out

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.txt
report_checks -path_delay min -group_path_count 1 -digits 1 >> $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_design_area > $reports/3_place_area.txt
