# Picture of the routed layout for the README (OpenROAD with a display-free Qt): DEF_FILE and IMAGE from the environment
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# Cells, macros and the M3 and M4 wires; the upper layers and the supply grid would hide the floorplan
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
