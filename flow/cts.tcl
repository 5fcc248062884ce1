# Clock trees, one per domain from its port, in the clock network's Vt class, with each macro on a leaf beside its input registers
source flow/load_corners.tcl
read_db $build/4_1_scan.odb
read_sdc -mode func constraints/func.sdc
define_scene func_slow -mode func -liberty $::env(SLOW_LIBERTY_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIBERTY_FILES)
source $platform/setRC.tcl
source tools/estimate_rules.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# Netlist walks
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# Macro clock pins come off their nets while the trees are built, so the builder does not put the macros on a tree of their own
set hung {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach {pin inputs} $macro_clock_inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    lappend hung [list $inst $pin $inputs [$iterm getNet]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the clock nets: [llength $hung]"

# A clock gate whose registers spread over more than clock_gate_region in either direction gets a copy for
# each square of that size that holds its registers, placed among them. One gate for a whole color window or
# lane drove a subtree across half the die, whose routed latency came 40 ps after the estimate (run 26).
set region [expr {round($clock_gate_region * $dbu)}]
set gate_copies 0
set ::gate_origin [dict create]

# A copy of a clock gate is named as the tree builder names its clones, clone_<n>_<the synthesized gate's
# name with '.', '[' and ']' as '_'>, so that its name leads back to the gate it copies; n counts from 101,
# clear of the builder's own numbers, which start at 1. Copies named clock_gate_region_<n> and
# clock_gate_macro_<n> had no partner in the synthesized netlist but by search: in one whole sign-off run
# the equivalence checks found none for eleven of them, while none of the builder's 906 clones was left
# without one.
set ::copy_numbers [dict create]
proc gate_copy_name {origin} {
  set flat [string map {. _ [ _ ] _ / _} [string map {\\ ""} $origin]]
  while {[regexp {^clone_[0-9]+_(.*)$} $flat -> rest]} { set flat $rest }
  if {![dict exists $::copy_numbers $flat]} { dict set ::copy_numbers $flat 100 }
  dict incr ::copy_numbers $flat
  return "clone_[dict get $::copy_numbers $flat]_$flat"
}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} { continue }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} { continue }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set load_box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [$load_box xMin] [$load_box yMin]]
    }
  }
  if {[llength $loads] < 2} { continue }
  set x_low [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 1}]]
  set y_low [tcl::mathfunc::min {*}[lmap load $loads {lindex $load 2}]]
  set x_high [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]
  set y_high [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 2}]]
  if {$x_high - $x_low <= $region && $y_high - $y_low <= $region} { continue }
  set squares [dict create]
  foreach load $loads {
    lassign $load iterm x y
    dict lappend squares "[expr {($x - $x_low) / $region}] [expr {($y - $y_low) / $region}]" $load
  }
  set box [$gate getBBox]
  set kept ""
  set kept_distance 1e30
  dict for {square members} $squares {
    set x [expr {[::tcl::mathop::+ 0 {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
    set y [expr {[::tcl::mathop::+ 0 {*}[lmap load $members {lindex $load 2}]] / [llength $members]}]
    dict set centres $square [list $x $y]
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $kept_distance} {
      set kept $square
      set kept_distance $distance
    }
  }
  dict for {square members} $squares {
    if {$square eq $kept} { continue }
    set copy [odb::dbInst_create $block [$gate getMaster] [gate_copy_name [$gate getName]]]
    dict set ::gate_origin [$copy getName] [$gate getName]
    foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "[$copy getName]_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $members {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    # At the register nearest the centre, since a centre among macros is no legal place
    lassign [dict get $centres $square] x y
    set nearest_distance 1e30
    foreach load $members {
      set distance [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set place [lrange $load 1 2]
      }
    }
    lassign $place x y
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}
puts "clock gate copies by region: $gate_copies"
detailed_placement

# Clock gates join the clock network's Vt class, and the tree sizes them within it
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    $inst swapMaster [$db findMaster [regsub {_ASAP7_75t_\w+$} $master [string range [lindex $clock_buffers 0] [string first _ASAP7 [lindex $clock_buffers 0]] end]]]
  }
}
set_dont_use [get_lib_cells $clock_gates_barred]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_sink_diameter -apply_ndr none -no_inverters -clone_clock_gates -max_slew $clock_max_slew

# A net lies on the tree of another when buffers lead from one to the other, or to a copy of its clock gate
proc gate_enables {inst} {
  set nets {}
  foreach pin {ENA SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    lappend nets [[$iterm getNet] getId]
  }
  return $nets
}
proc below {net root} {
  set root_driver [driver_of $root]
  set root_gate ""
  if {$root_driver ne "" && [string match ICG* [[$root_driver getMaster] getName]]} {
    set root_gate [gate_enables $root_driver]
  }
  while {$net ne "" && $net ne "NULL"} {
    if {[$net getId] == [$root getId]} { return 1 }
    set driver [driver_of $net]
    if {$driver eq ""} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$root_driver ne "" && [dict exists $::gate_origin [$driver getName]]} {
        return [expr {[dict get $::gate_origin [$driver getName]] eq [$root_driver getName]}]
      }
      if {$root_gate ne ""} { return [expr {[gate_enables $driver] eq $root_gate}] }
    }
    if {![is_buffer $driver]} { return 0 }
    set net [input_net $driver]
  }
  return 0
}

# Without an input register on its tree, a macro buffer is fed like the nearest leaf buffer of that tree
proc nearest_leaf {root inst} {
  set box [$inst getBBox]
  set best $root
  set best_distance 1e30
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      if {[is_buffer $load]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } else {
        set leaf 1
      }
    }
    set driver [driver_of $net]
    if {$leaf && $driver ne "" && [is_buffer $driver]} {
      set place [$driver getBBox]
      set distance [expr {abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin])}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# The register that drives a macro input, through repair buffers
proc source_register {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    if {[string match SDF* [[$driver getMaster] getName]]} { return $driver }
    if {![is_buffer $driver]} { return "" }
    set net [input_net $driver]
    if {$net eq ""} { return "" }
  }
  return ""
}

# Each macro clock pin gets a leaf buffer of its own, driven from the parent of the leaf that clocks most of
# its input registers. Those of the registers that lie within reach of the macro's pin move to the new buffer,
# so the macro and they share their last buffer; the others keep their leaf and share all but the last.
# Registers placed far from the pin edge stay behind, because a shared wire to them made their clock and the
# macro's up to 90 ps late.
set report [open $reports/4_2_macro_clocks.txt w]
set macro_buffers {}
set fallback 0
set index 0
foreach entry $hung {
  lassign $entry inst pin inputs root
  set macro_pin [$inst findITerm $pin]
  set pin_box [$macro_pin getBBox]
  set votes [dict create]
  set registers [dict create]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [dict exists $macro_clock_inputs $name] || ![string match $inputs $name]} { continue }
    if {[$iterm getNet] eq "NULL"} { continue }
    set register [source_register [$iterm getNet]]
    if {$register eq ""} { continue }
    set leaf [[$register findITerm CLK] getNet]
    if {![below $leaf $root]} { continue }
    dict incr votes [$leaf getName]
    dict set registers [$register getName] [$leaf getName]
  }
  if {[dict size $votes] == 0} {
    set leaf [nearest_leaf $root $inst]
    set best [$leaf getName]
    dict set votes $best 0
    incr fallback
  } else {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    set leaf [$block findNet $best]
  }
  set leaf_driver [driver_of $leaf]
  set parent $leaf
  if {$leaf_driver ne "" && [is_buffer $leaf_driver]} { set parent [input_net $leaf_driver] }

  # A macro behind a clock gate gets a copy of the gate as its leaf cell, fed where the gate is. A buffer
  # behind the gate put the macro a level below the gate's registers: color window B's banks came 45 ps
  # after the domain's latest register on the global routes (run 28).
  if {$leaf_driver ne "" && [string match ICG* [[$leaf_driver getMaster] getName]]} {
    set origin [$leaf_driver getName]
    if {[dict exists $::gate_origin $origin]} { set origin [dict get $::gate_origin $origin] }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_leaf_gate] [gate_copy_name $origin]]
    dict set ::gate_origin [$buffer getName] $origin
    foreach gate_pin {ENA SE} { [$buffer findITerm $gate_pin] connect [[$leaf_driver findITerm $gate_pin] getNet] }
    set parent [[$leaf_driver findITerm CLK] getNet]
    set leaf_input CLK
    set leaf_output GCLK
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_leaf_buffer] "clkbuf_macro_$index"]
    set leaf_input A
    set leaf_output Y
  }
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm $leaf_input] connect $parent
  [$buffer findITerm $leaf_output] connect $net
  $macro_pin connect $net
  set moved 0
  set x 0
  set y 0
  set reach [expr {$macro_register_reach * $dbu}]
  dict for {name register_leaf} $registers {
    if {$register_leaf ne $best} { continue }
    set register [$block findInst $name]
    set box [$register getBBox]
    if {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]) > $reach} { continue }
    set clock_pin [$register findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    set x [expr {$x + [$box xMin]}]
    set y [expr {$y + [$box yMin]}]
    incr moved
  }
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy $leaf_driver
    odb::dbNet_destroy $leaf
  }
  if {$moved > 0} {
    set buffer_x [expr {($x / $moved + [$pin_box xMin]) / 2}]
    set buffer_y [expr {($y / $moved + [$pin_box yMin]) / 2}]
  } else {
    set buffer_x [$pin_box xMin]
    set buffer_y [$pin_box yMin]
  }
  # Never in the pin column of the macro, where the supply straps stop: a 16x buffer there beside the
  # panel FIFO dropped 1.1% of the supply, over the 1% budget (run 26)
  set macro_box [$inst getBBox]
  set setback [expr {round($macro_buffer_setback * $dbu)}]
  if {[$pin_box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {min($buffer_x, [$macro_box xMin] - $setback)}]
  } else {
    set buffer_x [expr {max($buffer_x, [$macro_box xMax] + $setback)}]
  }
  $buffer setLocation $buffer_x $buffer_y
  lappend macro_buffers [list $buffer $inst $pin $parent $leaf_input]
  $buffer setPlacementStatus PLACED
  puts $report [format "%-40s %-5s %-20s %3d of %3d registers from %s" [$inst getName] $pin [$buffer getName] $moved [dict get $votes $best] $best]
  incr index
}
close $report
puts "macro clock pins with a leaf buffer of their own: $index, of which fed beside the nearest leaf: $fallback"

# A clock gate that drives macro buffers directly is made the strongest of its class: a small copy with
# four of them on its output came 60 ps after the domain (run 26)
foreach entry $macro_buffers {
  set driver [driver_of [lindex $entry 3]]
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    $driver swapMaster [[ord::get_db] findMaster $clock_gate_strong]
  }
}

# Legal places for the new leaf buffers, clear of the macros' grid halos
source flow/strong_cells.tcl
keep_off_macros
global_connect
detailed_placement

# Each macro buffer is fed from its leaf's parent or from one level higher, whichever brings the macro's
# clock nearest to the mean of its domain's registers. Alone at the pin, the long wire from the parent costs
# about what one buffer does. The higher level must win by a small margin, so that ties keep the shorter wire.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  set pins [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock == 1"]
  set step [expr {max(1, [llength $pins] / 2000)}]
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set total [expr {$total + [get_property [lindex $pins $index] arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}
set tuning [open $reports/4_2_macro_tuning.txt w]
foreach entry $macro_buffers {
  lassign $entry buffer inst pin parent leaf_input
  set macro_clock "[$inst getName]/$pin"
  set domain [get_name [lindex [get_property [get_pins $macro_clock] clocks] 0]]
  if {![info exists domain_mean($domain)]} { set domain_mean($domain) [mean_arrival $domain] }
  set target $domain_mean($domain)
  set choices [list $parent]
  set parent_driver [driver_of $parent]
  if {$parent_driver ne "" && [is_buffer $parent_driver]} { lappend choices [input_net $parent_driver] }
  set best $parent
  set best_error 1e30
  foreach choice $choices {
    [$buffer findITerm $leaf_input] disconnect
    [$buffer findITerm $leaf_input] connect $choice
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival $macro_clock] - $target)}]
    if {$choice ne $parent} { set error [expr {$error + $macro_level_bias}] }
    if {$error < $best_error} {
      set best $choice
      set best_error $error
    }
  }
  [$buffer findITerm $leaf_input] disconnect
  [$buffer findITerm $leaf_input] connect $best
  estimate_parasitics -placement
  puts $tuning [format "%-40s %-5s fed from %-36s %6.1f ps against the domain at %6.1f ps" [$inst getName] $pin \
    [$best getName] [pin_arrival $macro_clock] $target]
}
close $tuning

# Late trees are delayed at their roots until their registers' mean arrival meets the core's. The fabric
# needs it because fabric-to-core registers are timed on the same edge for hold, the ring and the panel
# because the test clock drives every tree in shift, where their crossings into the core are timed too.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
foreach pair $clock_balance {
  lassign $pair late_clock reference_clock
  set root_net [[$block findBTerm $late_clock] getNet]
  set pin_box [lindex [[lindex [[$block findBTerm $late_clock] getBPins] 0] getBoxes] 0]
  set added 0
  while {$added < $clock_balance_buffers && [mean_arrival $reference_clock] - [mean_arrival $late_clock] > $clock_balance_tolerance} {
    set buffer [odb::dbInst_create $block $delay_master "clkbuf_balance_${late_clock}_$added"]
    set net [odb::dbNet_create $block "clknet_balance_${late_clock}_$added"]
    $net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 3 * $dbu}]
    $buffer setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
    incr added
  }
  puts [format "%s delayed by %d buffers: mean arrival %.1f ps against %.1f ps on %s" $late_clock $added \
    [mean_arrival $late_clock] [mean_arrival $reference_clock] $reference_clock]
}

source flow/scan_reorder.tcl

# Clock cells of this stage
report_clock_skew -digits 1 > $reports/4_2_cts_skew.txt
report_clock_latency -digits 1 >> $reports/4_2_cts_skew.txt

write_db $build/4_2_cts.odb
write_def $build/4_2_cts.def
