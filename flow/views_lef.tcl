# M7 blockage of the abstract that leaves the supply pins open: the abstract writer blocks the whole
# of M7, which would stop the top's vias from M8 onto the straps
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set supply_layer M7
set spacing [[$tech findLayer $supply_layer] getSpacing]
set die [$block getDieArea]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

set straps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $supply_layer} { error "supply pin [$bterm getName] has a shape on $layer" }
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {![llength $straps]} { error "no supply pins on $supply_layer" }

# The straps run the full height of the core, so the blockage is the die less a column around each strap
set bottom [lindex $straps 0 1]
set top [lindex $straps 0 3]
foreach strap $straps {
  if {[lindex $strap 1] != $bottom || [lindex $strap 3] != $top} { error "supply straps of unequal height on $supply_layer" }
}
set blockage ""
set x [$die xMin]
foreach strap [lsort -integer -index 0 $straps] {
  set left [expr {[lindex $strap 0] - $spacing}]
  if {$left > $x} { append blockage "     RECT [um $x] [um $bottom] [um $left] [um $top] ;\n" }
  set x [expr {max($x, [lindex $strap 2] + $spacing)}]
}
if {$x < [$die xMax]} { append blockage "     RECT [um $x] [um $bottom] [um [$die xMax]] [um $top] ;\n" }
append blockage "     RECT [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [expr {$bottom - $spacing}]] ;\n"
append blockage "     RECT [um [$die xMin]] [um [expr {$top + $spacing}]] [um [$die xMax]] [um [$die yMax]] ;\n"

set source [open $build/views_work/splitter_abstract.lef]
set text [read $source]
close $source
foreach name {VDD VSS} {
  if {![string match "*\n  PIN $name\n*" $text]} { error "the abstract has no pin $name" }
}
set whole "\n    LAYER $supply_layer ;\n     RECT \[^\n\]*\n"
if {![regsub $whole $text "\n    LAYER $supply_layer ;\n$blockage" text]} { error "the abstract has no $supply_layer blockage" }
set lef [open $views/splitter.lef w]
puts -nonewline $lef $text
close $lef
