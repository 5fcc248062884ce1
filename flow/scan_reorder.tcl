# Scan chains put in clock order once the trees stand. Sourced by cts.tcl, whose pin_arrival it uses.
# A chain stitched by location alone runs between leaves whose arrivals differ by up to the skew, and
# its shift paths then need delay cells wherever the capturing flop is clocked late. Each chain keeps
# its flops and domains; inside a domain segment the leaves are visited from the latest arrival to the
# earliest, nearest first among leaves within scan_order_window of the latest one left, so that a flop
# is never clocked more than that window after the flop that feeds it.

proc chain_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_first {flops start} {
  set order {}
  set here $start
  while {[llength $flops]} {
    set best 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [lindex $flops $index 1] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    lappend order [lindex $flop 0]
    set here [lindex $flop 1]
    set flops [lreplace $flops $best $best]
  }
  return [list $order $here]
}

# Flops of one segment in clock order, starting near the segment's input
# One arrival a leaf: flops on one leaf net differ only by its wire
proc clock_order {members start} {
  global scan_order_window arrival_of
  set leaves [dict create]
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![info exists arrival_of($leaf)]} { set arrival_of($leaf) [pin_arrival "[$inst getName]/CLK"] }
    dict lappend leaves $leaf [list $inst [chain_point $inst] $arrival_of($leaf)]
  }
  set groups {}
  dict for {leaf flops} $leaves {
    set sum 0.0
    set x 0.0
    set y 0.0
    foreach flop $flops {
      set sum [expr {$sum + [lindex $flop 2]}]
      set x [expr {$x + [lindex $flop 1 0]}]
      set y [expr {$y + [lindex $flop 1 1]}]
    }
    set count [llength $flops]
    lappend groups [list $flops [expr {$sum / $count}] [list [expr {$x / $count}] [expr {$y / $count}]]]
  }
  set groups [lsort -real -decreasing -index 1 $groups]

  set order {}
  set here $start
  while {[llength $groups]} {
    set latest [lindex $groups 0 1]
    set best 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {[lindex $groups $index 1] < $latest - $scan_order_window} { break }
      lassign [lindex $groups $index 2] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [nearest_first [lindex $groups $best 0] $here] flops here
    lappend order {*}$flops
    set groups [lreplace $groups $best $best]
  }
  return $order
}

proc shift_output {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# Chains as the stitch left them
set listing [open $build/scan_chains.txt]
set chains {}
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+)} $line -> number]} {
    lappend chains [list $number $line {}]
  } elseif {[regexp {^  (flop|latch) (\S+) (\S+)$} $line -> kind name domain]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan listing names $name, which the design lacks" }
    set domain_of($inst) $domain
    set chain [lindex $chains end]
    lset chains end 2 [concat [lindex $chain 2] [list [list $kind $inst $domain]]]
  } else {
    error "unread line in the scan listing: $line"
  }
}
close $listing

set reordered [open $build/scan_chains_ordered.txt w]
set shift_report [open $reports/4_2_scan_order.txt w]
foreach chain $chains {
  lassign $chain number header entries
  set input [[[$block findInst "scan_in_buffer_$number"] findITerm Y] getNet]
  set out_port [$block findBTerm "scan_out\[$number\]"]
  set out_buffer ""
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set out_buffer [$iterm getInst] }
  }
  if {$out_buffer eq ""} { error "scan_out\[$number\] has no driver" }

  # Segments between lockup latches
  set segments {}
  set members {}
  set latches {}
  foreach entry $entries {
    lassign $entry kind inst domain
    if {$kind eq "latch"} {
      lappend segments $members
      lappend latches $inst
      set members {}
    } else {
      lappend members $inst
      [$inst findITerm SI] disconnect
    }
  }
  lappend segments $members

  set detail {}
  set previous $input
  set start [chain_point [$block findInst "scan_in_buffer_$number"]]
  set worst_step -1e30
  for {set index 0} {$index < [llength $segments]} {incr index} {
    set order [clock_order [lindex $segments $index] $start]

    # The chain's last flop is never a synchronizer's first stage
    if {$index == [llength $segments] - 1} {
      set position [expr {[llength $order] - 1}]
      while {$position > 0 && [regexp $scan_first_stage_pattern [[lindex $order $position] getName]]} { incr position -1 }
      if {[regexp $scan_first_stage_pattern [[lindex $order $position] getName]]} {
        error "chain $number holds only synchronizer first stages"
      }
      set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
    }

    set last_arrival ""
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [shift_output $inst]
      lappend detail "  flop [$inst getName] $domain_of($inst)"
      set arrival $arrival_of([[[$inst findITerm CLK] getNet] getName])
      if {$last_arrival ne ""} { set worst_step [expr {max($worst_step, $arrival - $last_arrival)}] }
      set last_arrival $arrival
    }
    set start [chain_point [lindex $order end]]

    # The latch keeps its leaf from the stitch, beside the next segment's flops: moved to the new last
    # flop's leaf it became the earliest sink of the core tree (70 ps of skew), and at 100 MHz in shift
    # its half cycle from any core leaf is ample
    if {$index < [llength $latches]} {
      set latch [lindex $latches $index]
      set last [lindex $order end]
      [$latch findITerm D] disconnect
      [$latch findITerm D] connect $previous
      set previous [[$latch findITerm Q] getNet]
      lappend detail "  latch [$latch getName] $domain_of($last)"
    }
  }
  # The port buffer is dont_touch against repair, not against this
  $out_buffer setDoNotTouch 0
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  $out_buffer setDoNotTouch 1

  puts $reordered $header
  foreach line $detail { puts $reordered $line }
  puts $shift_report [format "chain %2d: %5d flops, latest step up %.1f ps" $number \
    [llength [lsearch -all -index 0 $entries flop]] $worst_step]
}
close $reordered
close $shift_report
