# Floorplan: outline from the synthesized area, macro groups, pins, taps and the power grid
source flow/load.tcl
source flow/scan_cells.tcl
read_verilog $build/1_synth.v
link_design $::env(TOP)
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Area to place: cells as scan flops where they have a twin, and macros
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flops
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core size at the target utilization, with a tap every tap_distance in each row
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set row_site [$lib findSite $site] }
}
set row_height [um [$row_site getHeight]]
set tap [$db findMaster $tap_cell]
set tap_area [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]
set core_area [expr {($cell_area + $macro_area) / $utilization_target}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_height [expr {sqrt($core_area * $aspect_ratio)}]
  set core_width [expr {$core_height / $aspect_ratio}]
  set taps [expr {ceil($core_height / $row_height) * ceil($core_width / $tap_distance + 1)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization_target}]
}

# The outline is fixed since RTL freeze (470.88 x 235.44 um, from the first full placement at 62%); the
# estimate above is kept in the report so that a change in cell area shows against it
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set derivation [open $reports/2_floorplan_area.txt w]
puts $derivation [format "flops with scan twins    %d" $flops]
puts $derivation [format "standard cells (scan)    %.1f um2" $cell_area]
puts $derivation [format "macros                   %.1f um2" $macro_area]
puts $derivation [format "taps (estimate)          %.1f um2" [expr {$taps * $tap_area}]]
puts $derivation [format "core at %.0f%%             %.1f um2" [expr {100 * $utilization_target}] $core_area]
puts $derivation [format "core (fixed outline)     %.1f um2" [expr {$core_width * $core_height}]]
puts $derivation [format "core                     %.3f x %.3f um" $core_width $core_height]
puts $derivation [format "die                      %.3f x %.3f um" $die_width $die_height]
close $derivation

# Macro groups by master and instance name, in bank order
proc group_members {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set taken {}
foreach {group rule} $groups {
  set members {}
  foreach name [group_members {*}$rule] {
    if {$name ni $taken} { lappend members $name }
  }
  set taken [concat $taken $members]
  set macros($group) $members
}

# Places snap down to 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks)
proc put {name x y orientation} {
  set x [expr {0.432 * floor($x / 0.432 + 1e-6)}]
  set y [expr {2.16 * floor($y / 2.16 + 1e-6)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$::block findInst $name] setPlacementStatus FIRM
}
proc size_of {name} {
  set master [[$::block findInst $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

set left $core_margin
set bottom $core_margin
set right [expr {$die_width - $core_margin}]
set top [expr {$die_height - $core_margin}]
set middle [expr {$die_width / 2}]
set gap $macro_channel

# Color arrays: two rows of four against the north edge, pins toward the lanes in the middle
lassign [size_of [lindex $macros(color_a) 0]] width height
set index 0
foreach name $macros(color_a) {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  put $name [expr {$left + $column * ($width + $gap)}] [expr {$top - ($row + 1) * $height - $row * $gap}] MY
  incr index
}
set index 0
foreach name $macros(color_b) {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  put $name [expr {$right - (4 - $column) * $width - (3 - $column) * $gap}] [expr {$top - ($row + 1) * $height - $row * $gap}] R0
  incr index
}
set band_left [expr {$left + 4 * $width + 3 * $gap + $macro_halo}]
set band_right [expr {$right - 4 * $width - 3 * $gap - $macro_halo}]

# Panel FIFO: south-east corner, pins west toward the panel reader
set index 0
set fifo_count [llength $macros(panel_fifo)]
foreach name $macros(panel_fifo) {
  lassign [size_of $name] fifo_width fifo_height
  put $name [expr {$right - ($fifo_count - $index) * ($fifo_width + $fifo_channel) + $fifo_channel}] $bottom R0
  incr index
}

# Luma windows: two groups of two rows by four in the south of the middle band, the matcher between them
lassign [size_of [lindex $macros(luma) 0]] luma_width luma_height
set half [expr {[llength $macros(luma)] / 2}]
set index 0
foreach name $macros(luma) {
  set side [expr {$index / $half}]
  set column [expr {($index % $half) % 4}]
  set row [expr {($index % $half) / 4}]
  set y [expr {$bottom + $row * ($luma_height + $gap)}]
  if {$side == 0} {
    put $name [expr {$band_left + $luma_side_channel + $column * ($luma_width + $gap)}] $y MY
  } else {
    put $name [expr {$band_right - $luma_side_channel - (4 - $column) * $luma_width - (3 - $column) * $gap}] $y R0
  }
  incr index
}
set luma_top [expr {$bottom + 2 * $luma_height + $gap}]

# Vector rows: one row of eight above the matcher, pins toward the vote logic in the middle
lassign [size_of [lindex $macros(vector_rows) 0]] vector_width vector_height
set vector_bottom [expr {$luma_top + $vector_channel + 2.16}]
set half [expr {[llength $macros(vector_rows)] / 2}]
set index 0
foreach name $macros(vector_rows) {
  if {$index < $half} {
    put $name [expr {$middle - $center_channel / 2 - ($half - $index) * $vector_width - ($half - 1 - $index) * $gap}] $vector_bottom MY
  } else {
    set column [expr {$index - $half}]
    put $name [expr {$middle + $center_channel / 2 + $column * ($vector_width + $gap)}] $vector_bottom R0
  }
  incr index
}
set vector_reach [expr {$center_channel / 2 + $half * $vector_width + ($half - 1) * $gap}]

# Line buffer: a pair on each side of the vector rows, pins toward the split filter in the middle
lassign [size_of [lindex $macros(line_buffer) 0]] line_width line_height
set half [expr {[llength $macros(line_buffer)] / 2}]
set index 0
foreach name $macros(line_buffer) {
  if {$index < $half} {
    put $name [expr {$middle - $vector_reach - $center_channel - ($half - $index) * $line_width - ($half - 1 - $index) * $gap}] $vector_bottom MY
  } else {
    set column [expr {$index - $half}]
    put $name [expr {$middle + $vector_reach + $center_channel + $column * ($line_width + $gap)}] $vector_bottom R0
  }
  incr index
}

# Every macro is placed and none is left over
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "macro [$inst getName] belongs to no group of flow/settings.tcl"
  }
}

# Taps: rows are cut at the halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins: AXI over the middle half of the north edge, the panel on the south part of the east edge, the rest at the middle of the south edge
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set_io_pin_constraint -pin_names [port_names axi_*] -region top:[expr {$die_width / 4}]-[expr {3 * $die_width / 4}]
# The panel pins start above the FIFO, whose own pins crowd M4 in the corner
set panel_pin_low [expr {$bottom + $fifo_height + $macro_channel}]
set_io_pin_constraint -pin_names [port_names panel_*] -region right:$panel_pin_low-[expr {$panel_pin_low + $panel_pin_span}]
set_io_pin_constraint -pin_names [port_names {clk_* rst_* ring_* scan_* test_mode}] \
  -region bottom:[expr {$middle - $south_pin_span / 2}]-[expr {$middle + $south_pin_span / 2}]
# A grade that keeps another grade's pins names their script in pin_places (flow/grade_<GRADE>.tcl)
if {[info exists pin_places]} {
  source $pin_places
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_min_distance
}

# Power grid
source flow/pdn.tcl

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
