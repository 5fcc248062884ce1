# Synthesis of the splitter at the slow corner (gatesyn script)
# Words: OUTPUT_NETLIST REPORT_DIR SDC TOP LIBERTY_FILES RTL_FILES [PARAMETERS]
lassign $argv netlist reports sdc top libraries sources parameters
file mkdir [file dirname $netlist] $reports

set_thread_count $::env(THREADS)

# Libraries: LVT first (flops and clock cells), then RVT, SLVT and the memories
read_liberty {*}$libraries

# DFFHQx4 has no scan twin, and scan cells come in after the floorplan.
# The full adder has one weak size that repair cannot grow, so adders are
# built from gates that it can.
set_dont_use {*DFFHQx4_ASAP7* *DFFLQx4_ASAP7* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7*}

# Registers in LVT only, one Vt class for every flop, whose clock-to-output and setup the stage budget takes
# from SDFHx1 at LVT (the clock tree is SLVT)
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L
set_design_rules -same_polarity -keep_tap_names

# Registers keep their names for the RTL check and the scan swap
set_register_policy keep
set_keep_registers

# Modules kept whole when SYNTH_KEEP_HIERARCHY names them (a trial: kept reset synchronizers,
# so that the test-mode bypass is not folded into the reset logic of the registers); the
# netlist is then written flat. Off by default.
set keep_modules {}
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)]} { set keep_modules $::env(SYNTH_KEEP_HIERARCHY) }
if {[llength $keep_modules]} { set_keep_hierarchy -ports {*}$keep_modules }

set options {-ignore_assertions}
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl -top $top {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Late cell delays 5% over the layout's derate leave room for the clock tree's skew and the real
# wires: with the layout's own derate, adders were built as ripple chains that missed by 13 ps
# once the capture clock came 40 ps early
set_timing_derate -late 1.10 -cell_delay

# Clock gates of the RTL stay even where their enable is constant, and so do
# the reset synchronizers' bypass cells (an inverter and an AND-OR each), so
# that the test-mode bypass keeps the structure the RTL gives it
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }
set bypass [concat [get_cells -hierarchical -quiet -filter "ref_name =~ AO22x1_ASAP7_75t_L"] \
                   [get_cells -hierarchical -quiet -filter "ref_name =~ INVx1_ASAP7_75t_L"]]
if {[llength $bypass] != 8} { error "expected 8 reset bypass cells (4 synchronizers), found [llength $bypass]" }
set_dont_touch $bypass

# Inner stages, when asked for, guide the equivalence check and leave the netlist as it is
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  synthesize -effort high -stages $::env(SYNTH_STAGES)
} else {
  synthesize -effort high
}
report_results > $reports/synth_results.txt
report_design_area > $reports/synth_area.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
if {[llength $keep_modules]} {
  write_netlist -flat $netlist
} else {
  write_netlist $netlist
}
