# Picture of a layout stage (OpenROAD with a display-free Qt): DEF_FILE and IMAGE from the environment
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# Cells, macros and pins, without the grid and the upper layers
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M5 Layers/M6 Layers/M7 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.4 {*}$options $::env(IMAGE)
