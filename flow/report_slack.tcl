# Worst and total negative slack by clock and scene, setup and hold, in ps
proc report_slack {file} {
  set out [open $file w]
  puts $out [format "%-11s %-11s %10s %12s %8s %10s %12s %8s" scene clock setup_wns setup_tns failing hold_wns hold_tns failing]
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set mode [lindex [split $scene _] 0]
    set_mode $mode
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set totals {}
      foreach side {max min} {
        set worst 1e30
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $side -to [get_clocks $name] -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
          set slack [get_property $path slack]
          set worst [expr {min($worst, $slack)}]
          if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
          }
        }
        if {$worst > 1e29} { set worst 0.0 }
        lappend totals $worst $total $failing
      }
      puts $out [format "%-11s %-11s %10.1f %12.1f %8d %10.1f %12.1f %8d" $scene $name {*}$totals]
    }
  }
  set_mode func
  close $out
}
