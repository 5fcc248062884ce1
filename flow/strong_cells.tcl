# Strong cells (clock and repair buffers, clock gates) kept strong_cell_setback off every macro in x. Beside a
# macro the rows end in the supply grid's halo, where only the M1 and M2 rails reach a cell, and the worst
# drop of runs 26 to 29 sat there, on a BUFx16f or a BUFx12f.
proc keep_off_macros {} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set setback [expr {round($::strong_cell_setback * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set strong 0
    foreach pattern $::strong_cells { if {[string match $pattern $master]} { set strong 1 } }
    if {!$strong} { continue }
    set box [$inst getBBox]
    set x [$box xMin]
    set width [expr {[$box xMax] - [$box xMin]}]
    foreach macro $macros {
      if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} { continue }
      if {[$box xMin] < [$macro xMax] + $setback && [$box xMax] > [$macro xMax] - $setback} {
        set x [expr {max($x, [$macro xMax] + $setback)}]
      } elseif {[$box xMax] > [$macro xMin] - $setback && [$box xMin] < [$macro xMin] + $setback} {
        set x [expr {min($x, [$macro xMin] - $setback - $width)}]
      }
    }
    if {$x != [$box xMin]} {
      $inst setLocation $x [$box yMin]
      incr moved
    }
  }
  puts "strong cells moved off macros: $moved"
}
