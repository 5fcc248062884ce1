# Scan: every flop with a twin becomes a scan flop, SE on scan_en; chains are stitched by place after global placement
source flow/load.tcl
source flow/scan_cells.tcl
read_db $build/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} { lappend kept "[$inst getName] [[$inst getMaster] getName]" }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable

  # Until the chains are stitched each scan input reads its own flop
  set output [[$scan findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_loop"]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  incr swapped
}
global_connect

set report [open $reports/2_scan_swap.txt w]
puts $report "scan flops $swapped"
puts $report "flops without a scan twin [llength $kept]"
foreach line $kept { puts $report "  $line" }
close $report

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
