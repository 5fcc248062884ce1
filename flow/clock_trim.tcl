# Clock leaves trimmed on the global routes. Their clock arrivals came within -6 to +1 ps of extraction,
# where the tree's own placement estimates spread from 34 to 66 ps behind it (run 28), so the tree is
# balanced again here: late leaf drivers and their parents get a stronger cell, then leaves that come
# more than clock_trim_skew before the latest sink, and clock_trim_early before the median, get delay
# cells ahead of their driver.
source flow/strong_cells.tcl
set trim_db [ord::get_db]
set trim_delay [$trim_db findMaster $clock_delay_buffer]

# Sink pin -> arrival in ps, and leaf driver (odb instance) -> its sink pins
proc trim_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock == 1"] {
    dict set arrivals $pin [get_property $pin arrival_max_rise]
  }
  return $arrivals
}
proc trim_leaves {arrivals} {
  set leaves [dict create]
  foreach pin [dict keys $arrivals] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { continue }
    dict lappend leaves [sta::sta_to_db_inst [get_cells -of_objects $driver]] $pin
  }
  return $leaves
}
proc trim_extreme {arrivals sinks which} {
  return [tcl::mathfunc::$which {*}[lmap sink $sinks {dict get $arrivals $sink}]]
}
proc trim_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

foreach clock $clock_trim_clocks {
  set block [ord::get_db_block]

  # Late leaves: their driver, then its parents up to clock_trim_levels in all, one size up while the leaf's
  # latest sink gains
  set arrivals [trim_arrivals $clock]
  set values [lsort -real [dict values $arrivals]]
  set median [lindex $values [expr {[llength $values] / 2}]]
  set resized 0
  dict for {leaf sinks} [trim_leaves $arrivals] {
    set late [trim_extreme $arrivals $sinks max]
    if {$late - $median < $clock_trim_late} { continue }
    set inst $leaf
    for {set level 0} {$level < $clock_trim_levels} {incr level} {
      # A clock gate leaf is sized within clock_trim_gate_sizes, where a grade gives that list
      set gate [string match ICG* [[$inst getMaster] getName]]
      set sizes [expr {$gate ? $clock_trim_gate_sizes : $clock_trim_sizes}]
      set input [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
      if {$input eq "NULL" || [llength $sizes] == 0} { break }
      while {1} {
        set master [[$inst getMaster] getName]
        set at [lsearch -exact $sizes $master]
        if {$at < 0 || $at == [llength $sizes] - 1} { break }
        set before [trim_extreme $arrivals $sinks max]
        $inst swapMaster [$trim_db findMaster [lindex $sizes [expr {$at + 1}]]]
        estimate_parasitics -global_routing
        set after [tcl::mathfunc::max {*}[lmap sink $sinks {get_property $sink arrival_max_rise}]]
        if {$after > $before - 1.0} {
          $inst swapMaster [$trim_db findMaster $master]
          estimate_parasitics -global_routing
          break
        }
        foreach sink $sinks { dict set arrivals $sink [get_property $sink arrival_max_rise] }
        incr resized
      }
      set parent [trim_driver $input]
      if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} { break }
      set inst $parent
    }
    puts [format "late leaf %s: %.1f ps, then %.1f ps" [$leaf getName] $late [trim_extreme $arrivals $sinks max]]
  }

  # Late leaves that stay late: fed one level higher, where that wins on the routes. Where a grade sets
  # clock_trim_refeed_guard, a move that makes the clock's latest sink later is undone as well: each move
  # loads the net above, and the fast grade's second layout piled nine gate copies onto one trunk buffer,
  # whose stage grew to 68 ps and made every sink below it the latest of the clock.
  set refed 0
  set all_sinks [dict keys $arrivals]
  dict for {leaf sinks} [trim_leaves $arrivals] {
    set late [trim_extreme $arrivals $sinks max]
    if {$late - $median < $clock_trim_late} { continue }
    if {$clock_trim_refeed_guard} {
      set clock_latest [tcl::mathfunc::max {*}[lmap sink $all_sinks {get_property $sink arrival_max_rise}]]
    }
    set input [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
    set parent [trim_driver $input]
    if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} { continue }
    set feed [$input getNet]
    set higher [[$parent findITerm A] getNet]
    global_route -start_incremental
    $input disconnect
    $input connect $higher
    global_route -end_incremental
    estimate_parasitics -global_routing
    set after [tcl::mathfunc::max {*}[lmap sink $sinks {get_property $sink arrival_max_rise}]]
    set earliest [tcl::mathfunc::min {*}[lmap sink $sinks {get_property $sink arrival_max_rise}]]
    set worse 0
    if {$clock_trim_refeed_guard} {
      set worse [expr {[tcl::mathfunc::max {*}[lmap sink $all_sinks {get_property $sink arrival_max_rise}]] > $clock_latest + 1.0}]
    }
    if {$after > $late - $clock_trim_refeed || $earliest < $median - $clock_trim_early || $worse} {
      global_route -start_incremental
      $input disconnect
      $input connect $feed
      global_route -end_incremental
      estimate_parasitics -global_routing
      continue
    }
    foreach sink $sinks { dict set arrivals $sink [get_property $sink arrival_max_rise] }
    puts [format "late leaf %s fed one level higher: %.1f ps, then %.1f ps" [$leaf getName] $late $after]
    incr refed
  }

  # Early leaves: a chain of delay cells ahead of the driver, one for each step short of the floor. Cells
  # are legalized and routed after each round, which moves the arrivals by a few ps.
  set inserted 0
  for {set round 0} {$round < $clock_trim_rounds} {incr round} {
    global_route -start_incremental
    set arrivals [trim_arrivals $clock]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set floor [expr {min($latest - $clock_trim_skew, $median - $clock_trim_early)}]
    dict for {leaf sinks} [trim_leaves $arrivals] {
      set earliest [trim_extreme $arrivals $sinks min]
      set last [trim_extreme $arrivals $sinks max]
      if {$earliest >= $floor} { continue }
      set count [expr {min($clock_trim_cells, int(ceil(($floor - $earliest) / $clock_trim_step)))}]
      while {$count > 0 && $last + $count * $clock_trim_step > $latest} { incr count -1 }
      set input [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
      puts [format "early leaf %s: %.1f to %.1f ps, %d cells" [$leaf getName] $earliest $last $count]
      set box [$leaf getBBox]
      for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $block $trim_delay "clkbuf_trim_$inserted"]
        set net [odb::dbNet_create $block "clknet_trim_$inserted"]
        $net setSigType CLOCK
        set feed [$input getNet]
        $input disconnect
        [$cell findITerm A] connect $feed
        [$cell findITerm Y] connect $net
        $input connect $net
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        incr inserted
      }
    }
    keep_off_macros
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  puts "clock trim of $clock: median [format %.1f $median] ps, latest [format %.1f $latest] ps, $resized cells resized, $refed fed higher,\
    $inserted delay cells ahead of leaves under [format %.1f $floor] ps"
}
