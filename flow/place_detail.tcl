# Detailed placement: legal rows, then mirroring for shorter wires
source flow/load.tcl
read_db $build/3_place_global.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set_placement_padding -global -left $place_pad -right $place_pad
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_place.odb
write_def $build/3_place.def
