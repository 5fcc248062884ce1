# Functional ECO on a routed layout: the edits that eco/cones.py wrote, new cells placed beside their
# neighbours with every start cell fixed, the touched nets routed again, fill, the final database
source flow/load_corners.tcl
set start $::env(ECO_START)
set edits $::env(ECO_EDITS)
set prefix $::env(ECO_PREFIX)
read_db $start
set_dont_use $dont_use
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] { dict set start_cells [$inst getName] [$inst getPlacementStatus] }

# Edits
set added {}
set touched [dict create]
set clock_sibling [dict create]

proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_cell {name master kind} {
  global db block added
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  set inst [odb::dbInst_create $block $cell $name]
  lappend added $inst
}

proc eco_pin {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $inst_name/$pin" }
  return $iterm
}

proc eco_connect {inst_name pin net_name} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  set iterm [eco_pin $inst_name $pin]
  $iterm connect $net
  touch $net
}

proc eco_reconnect {inst_name pin net_name} {
  set iterm [eco_pin $inst_name $pin]
  touch [$iterm getNet]
  $iterm disconnect
  eco_connect $inst_name $pin $net_name
}

# An added register takes the clock leaf and the scan enable of a neighbour, and its place in that
# neighbour's chain
proc eco_clock {inst_name pin sibling_name} {
  global clock_sibling
  set sibling [eco_pin $sibling_name $pin]
  eco_connect $inst_name $pin [[$sibling getNet] getName]
  eco_connect $inst_name SE [[[eco_pin $sibling_name SE] getNet] getName]
  dict lappend clock_sibling $sibling_name $inst_name
}

set removed {}
proc eco_remove {inst_name} {
  global block removed
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  lappend removed $inst_name
  odb::dbInst_destroy $inst
}

# A register that the new netlist lacks: the loads of its output, which the netlist comparison found to be
# scan links alone, move to its scan input's net, so that its chain closes over the gap
set removed_registers {}
proc eco_remove_register {inst_name} {
  global block removed removed_registers
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set scan_in [[$inst findITerm SI] getNet]
  if {$scan_in eq "NULL"} { error "$inst_name has no scan input" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} { continue }
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} { continue }
      if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] ne "SI"} {
        error "$inst_name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
      $load disconnect
      $load connect $scan_in
    }
  }
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  lappend removed $inst_name
  lappend removed_registers $inst_name
  odb::dbInst_destroy $inst
}

# The clock leaves that an added register may take in place of its neighbour's: every leaf net of its clock,
# with the number of added registers that one leaf may take
set leaf_choices [dict create]
proc eco_leaves {inst_name cap leaves} {
  global leaf_choices
  dict set leaf_choices $inst_name [list $cap $leaves]
}

global_route -start_incremental
set renamed [dict create]
proc eco_rename {old name} {
  global block renamed
  set inst [$block findInst $old]
  if {$inst eq "NULL"} { error "no instance $old" }
  $inst rename $name
  dict set renamed $old $name
}

source $edits

# Scan: the added registers follow their neighbour in its chain. The next link's input keeps its own path
# (and delay cells); the added flops go between.
set chain_file [open $build/scan_chains_ordered.txt r]
set chain_lines [split [string trimright [read $chain_file] "\n"] "\n"]
close $chain_file
# The listing escapes brackets, which list parsing undoes; the database keeps them escaped
proc listed_name {line} { return [lindex $line 1] }
proc stored_name {name} { return [string map {[ \\[ ] \\]} $name] }
proc listed_line {name domain} { return "  flop [string map {[ \\[ ] \\]} [string map {\\ {}} $name]] $domain" }

# Renamed registers keep their places in the chains
for {set i 0} {$i < [llength $chain_lines]} {incr i} {
  set line [lindex $chain_lines $i]
  if {[string match "  flop *" $line] && [dict exists $renamed [stored_name [listed_name $line]]]} {
    lset chain_lines $i [listed_line [dict get $renamed [stored_name [listed_name $line]]] [lindex $line end]]
  }
}

# Removed registers leave their chains: the count falls by one and the parity changes, as each flop inverts
foreach name $removed_registers {
  set index -1
  for {set i 0} {$i < [llength $chain_lines]} {incr i} {
    set line [lindex $chain_lines $i]
    if {[string match "  flop *" $line] && [listed_name $line] eq [string map {\\ {}} $name]} { set index $i; break }
  }
  if {$index < 0} { error "$name is in no chain of the listing" }
  set header $index
  while {![string match "chain *" [lindex $chain_lines $header]]} { incr header -1 }
  set fields [lindex $chain_lines $header]
  regexp {flops (\d+) latches (\d+) parity (\d)} $fields -> flops latches parity
  set fields [regsub {flops \d+ latches (\d+) parity \d} $fields "flops [expr {$flops - 1}] latches \\1 parity [expr {($parity + 1) % 2}]"]
  lset chain_lines $header $fields
  set chain_lines [lreplace $chain_lines $index $index]
}

dict for {sibling_name new_names} $clock_sibling {
  if {[dict exists $renamed $sibling_name]} { set sibling_name [dict get $renamed $sibling_name] }
  set index -1
  for {set i 0} {$i < [llength $chain_lines]} {incr i} {
    set line [lindex $chain_lines $i]
    if {[string match "  flop *" $line] && [listed_name $line] eq [string map {\\ {}} $sibling_name]} { set index $i; break }
  }
  if {$index < 0} { error "$sibling_name is in no chain of the listing" }
  set next_line [lindex $chain_lines [expr {$index + 1}]]
  set kind [lindex $next_line 0]
  if {$kind ni {flop latch}} { error "$sibling_name ends its chain" }
  set next_si [eco_pin [listed_name $next_line] [expr {$kind eq "flop" ? "SI" : "D"}]]
  set link_net [$next_si getNet]
  $next_si disconnect
  touch $link_net
  set previous $link_net
  foreach name $new_names {
    [eco_pin $name SI] connect $previous
    touch $previous
    set previous [[eco_pin $name QN] getNet]
  }
  $next_si connect $previous
  touch $previous

  # The listing: the added flops after the sibling, the chain's count and parity updated
  set domain [lindex [lindex $chain_lines $index] end]
  set header $index
  while {![string match "chain *" [lindex $chain_lines $header]]} { incr header -1 }
  set fields [lindex $chain_lines $header]
  regexp {flops (\d+) latches (\d+) parity (\d)} $fields -> flops latches parity
  set count [llength $new_names]
  set fields [regsub {flops \d+ latches (\d+) parity \d} $fields "flops [expr {$flops + $count}] latches \\1 parity [expr {($parity + $count) % 2}]"]
  lset chain_lines $header $fields
  set inserted {}
  foreach name $new_names { lappend inserted [listed_line $name $domain] }
  set chain_lines [linsert $chain_lines [expr {$index + 1}] {*}$inserted]
}
set chain_file [open $build/scan_chains_ordered.txt w]
puts $chain_file [join $chain_lines "\n"]
close $chain_file

# Places: each added cell at the middle of the placed cells it connects to, in rounds, since some
# connect only to other added cells at first
set pending $added
for {set round 0} {$round < 20 && [llength $pending] > 0} {incr round} {
  set still {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
      # Nets of wide fanout spread over the die and would pull the cell away from its cone
      if {[llength [$net getITerms]] > 8 && [$iterm isInputSignal]} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} { continue }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} { lappend still $inst; continue }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set pending $still
}
if {[llength $pending] > 0} { error "[llength $pending] added cells have no placed neighbour" }

# Clock leaves by place: an added register placed beside its cone can lie far from the leaf of the neighbour
# whose chain it joins (the ring pin synchronizer's first flop sat 126 um from its leaf buffer, beside the
# rst_ring_n input, and had 62.4 ps of clock slew at TT against 60). Each takes the leaf of its clock whose
# buffer is nearest, while that leaf has room, and is then drawn towards the buffer until it lies within the
# reach of the leaf's own sinks (at least 10 um).
set micron [$block getDbUnitsPerMicron]
proc manhattan {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
set leaf_taken [dict create]
set leaf_drawn 0
dict for {inst_name choice} $leaf_choices {
  lassign $choice cap leaves
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set place [$inst getLocation]
  set best ""
  foreach leaf_name $leaves {
    set leaf [$block findNet $leaf_name]
    if {$leaf eq "NULL"} { error "no leaf net $leaf_name" }
    set buffer ""
    set reach [expr {10 * $micron}]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [[$iterm getInst] getLocation] }
    }
    if {$buffer eq ""} { error "leaf net $leaf_name has no driver" }
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal] && [dict exists $start_cells [[$iterm getInst] getName]]} {
        set reach [expr {max($reach, [manhattan $buffer [[$iterm getInst] getLocation]])}]
      }
    }
    set taken [expr {[dict exists $leaf_taken $leaf_name] ? [dict get $leaf_taken $leaf_name] : 0}]
    if {$taken >= $cap} { continue }
    set distance [manhattan $place $buffer]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $leaf_name $distance $buffer $reach] }
  }
  if {$best eq ""} { error "no clock leaf has room for $inst_name" }
  lassign $best leaf_name distance buffer reach
  dict incr leaf_taken $leaf_name
  set clock_pin [$inst findITerm CLK]
  if {[[$clock_pin getNet] getName] ne $leaf_name} {
    touch [$clock_pin getNet]
    $clock_pin disconnect
    eco_connect $inst_name CLK $leaf_name
  }
  if {$distance > $reach} {
    set scale [expr {double($reach) / $distance}]
    set x [expr {int([lindex $buffer 0] + ([lindex $place 0] - [lindex $buffer 0]) * $scale)}]
    set y [expr {int([lindex $buffer 1] + ([lindex $place 1] - [lindex $buffer 1]) * $scale)}]
    $inst setLocation $x $y
    incr leaf_drawn
    puts "ECO leaf: $inst_name drawn from [format %.1f [expr {double($distance) / $micron}]] um to [format %.1f [expr {double($reach) / $micron}]] um of $leaf_name"
  }
}
puts "ECO leaf: [dict size $leaf_choices] registers placed by leaf, $leaf_drawn drawn towards their leaf buffer"

# Fill comes out for the legalization and goes back in afterwards. Fill cells are named by row and site,
# so those of the gaps that no new cell takes come back as they were.
set fill_before [dict create]
foreach inst [$block getInsts] {
  if {[string match "FILLER*" [[$inst getMaster] getName]]} {
    dict set fill_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
}
remove_fillers
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement

# Setup, slew and hold of the new paths. The start cells and the nets that the edits left alone are
# untouchable, so the repairs can only size the new cells and buffer the touched nets.
proc hold_start_layout {} {
  global added touched
  set_dont_touch [get_cells *]
  foreach inst $added { unset_dont_touch [get_cells [$inst getName]] }
  set free_nets [dict keys $touched]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { lappend free_nets [$net getName] }
    }
  }
  set_dont_touch [get_nets *]
  foreach name [lsort -unique $free_nets] {
    set net [get_nets -quiet $name]
    if {[llength $net] == 1} { unset_dont_touch $net }
  }
}
hold_start_layout
estimate_parasitics -placement
set before_repair [dict create]
foreach inst [$block getInsts] { dict set before_repair [$inst getName] 1 }
set_mode func
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $route_setup_margin -max_passes $setup_passes
set_dont_use [get_lib_cells BUF*]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
unset_dont_use [get_lib_cells BUF*]
set_dont_use $dont_use
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# Nets left with no pin go, and the touched nets lose their wires
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach inst $added {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
estimate_parasitics -global_routing

# Timing of the new paths, in every scene
source flow/report_slack.tcl
report_slack $reports/eco_grt_timing.txt

# Detailed route: nets with wires keep them, the touched nets are routed again
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $detail_route_iterations \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

# Repair on the extracted wires, with the start layout held as before: on the 1.6 GHz grade the placement
# estimate missed the new nets' routed delay by up to 35 ps
set before_routed [dict create]
foreach inst [$block getInsts] { dict set before_routed [$inst getName] [[$inst getMaster] getName] }
hold_start_layout
source tools/routed_repair.tcl
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_routed $name]} {
    lappend added $inst
  } elseif {[dict get $before_routed $name] ne [[$inst getMaster] getName] && [dict exists $start_cells $name]} {
    error "the routed repair changed the start cell $name"
  }
  if {![dict exists $before_routed $name] || [dict get $before_routed $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}

# The start cells stay locked through the routed repair, whose legalization would otherwise shift a start
# cell by a site beside an inserted one, and get their own status back only now
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $start_cells $name]
  }
}

# Fill goes back. Fill cells are named by row and site, so those of the gaps that no new cell takes come
# back as they were.
filler_placement $fill_cells
global_connect
check_placement -verbose
set fill_removed {}
foreach name [dict keys $fill_before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || "[[$inst getMaster] getName] [$inst getLocation]" ne [dict get $fill_before $name]} {
    lappend fill_removed $name
  }
}
set fill_added 0
foreach inst [$block getInsts] {
  if {[string match "FILLER*" [[$inst getMaster] getName]] && ![dict exists $fill_before [$inst getName]]} { incr fill_added }
}
detailed_route -check_only -output_drc $reports/6_final_drc.rpt -verbose 1

set report [open $reports/eco_cells.txt w]
puts $report "added [llength $added]"
foreach inst $added { puts $report "  added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]" }
puts $report "removed [llength $removed]"
foreach name $removed { puts $report "  removed $name" }
puts $report "fill changed or removed [llength $fill_removed], fill added $fill_added"
foreach name [lsort $fill_removed] { puts $report "  fill $name" }
puts $report "nets touched [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $report "  net $name" }
close $report

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $physical_cells $build/6_final.v

# The hold-cell book: the start layout's, less the cells that went, and the stage's own delay cells
set book [open $::env(ECO_BOOK) r]
set lines [split [string trimright [read $book] "\n"] "\n"]
close $book
set book [open $build/hold_buffers.txt w]
foreach line $lines {
  if {[string match "#*" $line] || [lsearch -exact $removed [lindex $line 0]] < 0} { puts $book $line }
}
foreach inst $added {
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [string match "hold*" [$inst getName]]} {
    puts $book "[$inst getName] [[$inst getMaster] getName] all eco"
  }
}
close $book

# Signal nets without wires and supply pins left unconnected
set block [ord::get_db_block]
set connectivity [open $reports/6_final_connectivity.txt w]
set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    puts $connectivity "unrouted [$net getName]"
    incr unrouted
  }
}
set supply_pins 0
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      puts $connectivity "unconnected supply [$inst getName] [[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  puts $connectivity "supply net [$net getName]: [llength [$net getSWires]] special wires, [llength [$net getBTerms]] pins"
}
puts $connectivity "summary: $signal_nets signal nets, $unrouted unrouted, $supply_pins supply pins, $unconnected unconnected"
close $connectivity

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_slack $reports/6_final_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
