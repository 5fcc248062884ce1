# Settings that only the 1.6 GHz grade has, sourced after flow/settings.tcl and flow/settings_backend.tcl

# The grade drops into the 1.475 GHz grade's place at the top, so its pins are that grade's, not placed anew
# for its own netlist (a first layout with its own pin placement moved most of the AXI pins)
set pin_places flow/pins_standard.tcl
