# Scan chains stitched by location after placement, one clock domain to a chain where the counts allow
source flow/load.tcl
source flow/settings_backend.tcl
read_db $build/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Clock domain of a net: walk back through buffers, inverters and clock gates to a port
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} { return $root_of($net) }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set upstream [[$inst findITerm CLK] getNet]
      } else {
        set upstream ""
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set upstream [$input getNet] }
        }
      }
      if {$upstream ne "" && $upstream ne "NULL"} { set root [clock_root $upstream] }
    }
  }
  set root_of($net) $root
  return $root
}

# Scan flops by domain, with their places
set scan_domains [concat {*}$scan_domain_groups]
foreach domain $scan_domains { set flops($domain) {} }
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} { continue }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  if {$domain ni $scan_domains} {
    error "scan flop [$inst getName] is clocked from '$domain', which is no domain of the chains"
  }
  set box [$inst getBBox]
  lappend flops($domain) [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set total 0
foreach domain $scan_domains { incr total [llength $flops($domain)] }

# Chains per group of synchronous domains: one each, the rest where the longest chain shortens most.
# Asynchronous domains never share a chain, because its crossing would stay a timed path in functional mode.
set group_chains {}
foreach group $scan_domain_groups { lappend group_chains 1 }
for {set spare [expr {$scan_chain_count - [llength $scan_domain_groups]}]} {$spare > 0} {incr spare -1} {
  set longest -1
  set widest 0
  for {set index 0} {$index < [llength $scan_domain_groups]} {incr index} {
    set count 0
    foreach domain [lindex $scan_domain_groups $index] { incr count [llength $flops($domain)] }
    set length [expr {double($count) / [lindex $group_chains $index]}]
    if {$length > $longest} {
      set longest $length
      set widest $index
    }
  }
  lset group_chains $widest [expr {[lindex $group_chains $widest] + 1}]
}

# Order inside a domain: columns of about one chain each, and in each column bands walked east and west in turn
set chains {}
set chain_length 0
for {set index 0} {$index < [llength $scan_domain_groups]} {incr index} {
  set count 0
  foreach domain [lindex $scan_domain_groups $index] { incr count [llength $flops($domain)] }
  set group_length [expr {int(ceil(double($count) / [lindex $group_chains $index]))}]
  set chain_length [expr {max($chain_length, $group_length)}]
  set order {}
  foreach domain [lindex $scan_domain_groups $index] {
    set members [lsort -real -index 1 $flops($domain)]
    set domain_count [llength $members]
    if {$domain_count == 0} { continue }
    set columns [expr {max(1, int(round(double($domain_count) / $group_length)))}]
    for {set column 0} {$column < $columns} {incr column} {
      set first [expr {$column * $domain_count / $columns}]
      set last [expr {($column + 1) * $domain_count / $columns - 1}]
      set bands [dict create]
      foreach flop [lrange $members $first $last] {
        dict lappend bands [expr {int(floor([lindex $flop 2] / $scan_band_height))}] $flop
      }
      set band_index 0
      foreach band [lsort -integer [dict keys $bands]] {
        set row [lsort -real -index 1 [dict get $bands $band]]
        if {($band_index + $column) % 2} { set row [lreverse $row] }
        foreach flop $row { lappend order [list [lindex $flop 0] $domain] }
        incr band_index
      }
    }
  }

  # Cut the group's walk into chains of equal length
  for {set chain 0} {$chain < [lindex $group_chains $index]} {incr chain} {
    lappend chains [lrange $order [expr {$chain * $group_length}] [expr {($chain + 1) * $group_length - 1}]]
  }
}

# No chain ends on a synchronizer's first stage: move such a flop up the chain
set moved 0
set fixed {}
foreach chain $chains {
  set position [expr {[llength $chain] - 1}]
  while {$position > 0 && [regexp $scan_first_stage_pattern [[lindex $chain end 0] getName]]} {
    set last [lindex $chain end]
    set chain [linsert [lrange $chain 0 end-1] end-1 $last]
    incr moved
    incr position -1
  }
  # Two first stages at the end only trade places above, so those go to the
  # head of the chain instead, where scan_in feeds them
  set turns 0
  while {$turns < [llength $chain] && [regexp $scan_first_stage_pattern [[lindex $chain end 0] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    incr moved
    incr turns
  }
  if {[regexp $scan_first_stage_pattern [[lindex $chain end 0] getName]]} {
    error "chain ending on [[lindex $chain end 0] getName] could not be reordered"
  }
  lappend fixed $chain
}
set chains $fixed

# Wiring: port buffer, flop to flop on QN, lockup latch at a change of domain, output buffer
set scan_buffer [$db findMaster $scan_port_buffer]
set lockup [$db findMaster $scan_lockup_cell]
proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
proc flop_output {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_qn"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

set listing [open $build/scan_chains.txt w]
set latches 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan port $chain is missing" }

  # Input buffer beside the port
  set in_net [$in_port getNet]
  set buffer [odb::dbInst_create $block $scan_buffer "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_$chain\_buffered"]
  [$buffer findITerm Y] connect $previous
  set pin_box [lindex [[lindex [$in_port getBPins] 0] getBoxes] 0]
  place_near $buffer [$pin_box xMin] [expr {[$pin_box yMax] + 3 * $dbu}]

  set detail {}
  set previous_domain ""
  set previous_clock ""
  set chain_latches 0
  set domains {}
  foreach member $members {
    lassign $member inst domain
    if {$domain ni $domains} { lappend domains $domain }
    set si [$inst findITerm SI]
    $si disconnect
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # The latch is open while the launching clock is low, so it holds the bit through that clock's high phase
      set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain\_$chain_latches"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      set previous [odb::dbNet_create $block "scan_lockup_$chain\_$chain_latches\_q"]
      [$latch findITerm Q] connect $previous
      set box [$inst getBBox]
      place_near $latch [$box xMin] [$box yMin]
      lappend detail "latch [$latch getName] $previous_domain"
      incr chain_latches
      incr latches
    }
    $si connect $previous
    lappend detail "flop [$inst getName] $domain"
    set previous [flop_output $inst]
    set previous_domain $domain
    set previous_clock [[$inst findITerm CLK] getNet]
  }

  # Output: the driver of scan_out was a buffer of a tie cell; it now takes the chain's end
  set out_net [$out_port getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  } else {
    if {$driver ne ""} {
      set tie_net $out_net
      odb::dbInst_destroy $driver
    }
    set driver [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $out_net
    set pin_box [lindex [[lindex [$out_port getBPins] 0] getBoxes] 0]
    place_near $driver [$pin_box xMin] [expr {[$pin_box yMax] + 3 * $dbu}]
  }

  set length [llength $members]
  # Every SDFH inverts (QN only); buffers and latches do not
  puts $listing [format "chain %d in scan_in\[%d\] out scan_out\[%d\] flops %d latches %d parity %d domains %s" \
    $chain $chain $chain $length $chain_latches [expr {$length % 2}] [join $domains ,]]
  foreach line $detail { puts $listing "  $line" }
}
close $listing

# Port buffers are put in by hand, so later repair would take them out as it does its own: kept by dont_touch
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set buffers [list [$block findInst "scan_in_buffer_$chain"]]
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { lappend buffers [$iterm getInst] }
  }
  if {[llength $buffers] != 2 || "NULL" in $buffers} { error "chain $chain lacks a port buffer" }
  foreach inst $buffers { $inst setDoNotTouch 1 }
}

# Flops that lost their loop net keep no dangling nets
foreach net [$block getNets] {
  if {[string match *_scan_loop [$net getName]] && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Legal places for the new cells, and their supplies
global_connect
set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
check_placement -verbose

set report [open $reports/4_1_scan.txt w]
puts $report "scan flops $total in $scan_chain_count chains of at most $chain_length"
puts $report "lockup latches $latches"
puts $report "chain ends moved off synchronizer first stages $moved"
foreach domain $scan_domains { puts $report [format "%-12s %d flops" $domain [llength $flops($domain)]] }
close $report

write_db $build/4_1_scan.odb
write_def $build/4_1_scan.def
