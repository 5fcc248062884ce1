# Clock trees, one per domain from its port, in LVT, with the macros hung on their input registers' leaf buffers
source flow/load_corners.tcl
read_db $build/4_1_scan.odb
read_sdc -mode func constraints/func.sdc
define_scene func_slow -mode func -liberty $::env(SLOW_LIBERTY_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIBERTY_FILES)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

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

# The tree may size the RTL's clock gates, within LVT only
set_dont_use [concat [get_lib_cells ICG*_ASAP7_75t_R] [get_lib_cells ICG*_ASAP7_75t_SL]]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_sink_diameter -apply_ndr none -no_inverters

# A net lies on the tree of another when buffers lead from one to the other
proc below {net root} {
  while {$net ne "" && $net ne "NULL"} {
    if {[$net getId] == [$root getId]} { return 1 }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver]} { return 0 }
    set net [input_net $driver]
  }
  return 0
}

# Without an input register on its tree, a macro takes the nearest leaf buffer of that tree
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

# Each macro clock pin gets a leaf buffer of its own at the level of the leaf that clocks most of its input
# registers, and those registers move to it, so the macro and its input registers share their last buffer.
# The input registers are placed up to 100 um from the macro's pin edge, so the buffer stands halfway between
# the pin and the registers' centre: at the pin the registers came 250 ps late, and beside the registers the
# macro's 25 fF pin broke the clock slew limit.
set report [open $reports/4_2_macro_clocks.txt w]
set fallback 0
set index 0
foreach entry $hung {
  lassign $entry inst pin inputs root
  set macro_pin [$inst findITerm $pin]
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
    $macro_pin connect $leaf
    puts $report [format "%-40s %-5s %-40s no input register on its tree" [$inst getName] $pin [$leaf getName]]
    incr fallback
    continue
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set leaf [$block findNet $best]
  set leaf_driver [driver_of $leaf]
  set parent [input_net $leaf_driver]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_leaf_buffer] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $macro_pin connect $net
  set moved 0
  set x 0
  set y 0
  dict for {name register_leaf} $registers {
    if {$register_leaf ne $best} { continue }
    set register [$block findInst $name]
    set clock_pin [$register findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    set box [$register getBBox]
    set x [expr {$x + [$box xMin]}]
    set y [expr {$y + [$box yMin]}]
    incr moved
  }
  if {[llength [$leaf getITerms]] == 1} {
    odb::dbInst_destroy $leaf_driver
    odb::dbNet_destroy $leaf
  }
  set pin_box [$macro_pin getBBox]
  $buffer setLocation [expr {($x / $moved + [$pin_box xMin]) / 2}] [expr {($y / $moved + [$pin_box yMin]) / 2}]
  $buffer setPlacementStatus PLACED
  puts $report [format "%-40s %-5s %-20s %3d registers from %s" [$inst getName] $pin [$buffer getName] $moved $best]
  incr index
}
close $report
puts "macro clock pins with their own leaf: $index, on the nearest leaf of their tree: $fallback"

# Legal places for the new leaf buffers
global_connect
detailed_placement

# Clock cells of this stage
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_2_cts_skew.txt
report_clock_latency -digits 1 >> $reports/4_2_cts_skew.txt

write_db $build/4_2_cts.odb
write_def $build/4_2_cts.def
