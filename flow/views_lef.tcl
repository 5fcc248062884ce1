# Supply pins of the abstract from the grid's own M7 pins, and an M7 blockage that leaves them open.
# The abstract writer keeps only part of the straps, and its blockage over the whole of M7 would
# stop the top's vias from M8 onto them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set supply_layer M7
set spacing [[$tech findLayer $supply_layer] getSpacing]
set die [$block getDieArea]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

set pins ""
set straps {}
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} { continue }
  set name [$bterm getName]
  append pins "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n"
  foreach bpin [$bterm getBPins] {
    append pins "    PORT\n"
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $supply_layer} { error "supply pin $name has a shape on $layer" }
      append pins "      LAYER $layer ;\n        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;\n"
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    append pins "    END\n"
  }
  append pins "  END $name\n"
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
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    set name [$bterm getName]
    if {![regsub "  PIN $name\n.*?  END $name\n" $text "" text]} { error "the abstract has no pin $name" }
  }
}
if {![regsub "  OBS\n" $text "$pins  OBS\n" text]} { error "the abstract has no blockages" }
set whole "\n    LAYER $supply_layer ;\n     RECT \[^\n\]*\n"
if {![regsub $whole $text "\n    LAYER $supply_layer ;\n$blockage" text]} { error "the abstract has no $supply_layer blockage" }
set lef [open $views/splitter.lef w]
puts -nonewline $lef $text
close $lef
