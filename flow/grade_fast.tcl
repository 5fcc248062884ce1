# Settings that only the 1.6 GHz grade has, sourced after flow/settings.tcl and flow/settings_backend.tcl

# The grade drops into the 1.475 GHz grade's place at the top, so its pins are that grade's, not placed anew
# for its own netlist (a first layout with its own pin placement moved most of the AXI pins)
set pin_places flow/pins_standard.tcl

# Clock trim: late clock gate leaves are sized too. In the grade's second layout 74 of the 139 late leaves on
# the global routes were clock gate copies of the lanes, color windows and fetch, which the trim could only
# feed a level higher; 47 of them stayed late, and core skew came out at 71.5 ps at SS against 60.
set clock_trim_gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
  ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}

# Clock trim: a leaf fed a level higher must not make the clock's latest sink later. In the grade's second
# and third layouts the refeeds piled gate copies onto clkbuf_leaf_10_clk_core (13 loads after the tree, 22
# after the trim), whose stage took 68 ps, and the sinks below it set the skew (70.5 ps at SS).
set clock_trim_refeed_guard 1

# Clock trim: three levels above a late leaf are sized, not two. In the fourth layout the latest branch ran
# through a loaded trunk buffer (clkbuf_leaf_10_clk_core, 18 loads, 64 ps) three levels above the line
# buffer's gate copy, out of the trim's reach, and core skew stayed at 67.2 ps at SS.
set clock_trim_levels 3

# Clock trim: early leaves get delay cells up to the median less 6 ps, not 12. In the fifth layout the
# latest sink was 313.0 ps and the earliest, vector row 5's pin registers behind their macro buffer, 251.3 ps,
# under the floor of the median (272.3 ps on the global routes) less 12, and core skew read 61.7 ps at SS.
set clock_trim_early 6
