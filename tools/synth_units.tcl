# Synthesis of the splitter by unit, for the size figures (gatesyn script)
# Words: MODE OUTPUT_DIR SDC TOP LIBERTY_FILES RTL_FILES [PARAMETERS]
lassign $argv mode output sdc top libraries sources parameters
file mkdir $output

set_thread_count $::env(THREADS)

# Libraries, barred cells and register rules as in synth.tcl
read_liberty {*}$libraries
set_dont_use {*DFFHQx4_ASAP7* *DFFLQx4_ASAP7* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L
set_design_rules -same_polarity -keep_tap_names

# Mode free lets registers that are constant or equal to others go, so that its register record names them
if {$mode ne "free"} {
  set_register_policy keep
  set_keep_registers
}

# Hierarchy: across optimises over the ports as flat synthesis does and then groups the cells into
# their modules; ports builds every module alone, with nothing crossing its ports
switch $mode {
  flat - free {}
  ports { set_keep_hierarchy -all -ports }
  across { set_keep_hierarchy -all -across }
  default { error "unknown mode $mode (flat, ports, across or free)" }
}

set options {-ignore_assertions}
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl -top $top {*}$options {*}$sources
read_sdc -read_dir /opt/signoff $sdc
set_timing_derate -late 1.10 -cell_delay

set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }
set bypass [concat [get_cells -hierarchical -quiet -filter "ref_name =~ AO22x1_ASAP7_75t_L"] \
                   [get_cells -hierarchical -quiet -filter "ref_name =~ INVx1_ASAP7_75t_L"]]
if {[llength $bypass] != 8} { error "expected 8 reset bypass cells (4 synchronizers), found [llength $bypass]" }
set_dont_touch $bypass

synthesize -effort high
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
write_register_record -flat -stored $output/registers.tsv
write_netlist $output/netlist.v
