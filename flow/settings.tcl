# Layout settings, by stage

# Floorplan
set utilization_target 0.62
set aspect_ratio 0.5
set die_size {470.88 235.44}
set core_margin 2.16
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macro arrays: a column channel lets pins escape on M4 and rise over the neighbours; the halo keeps rows out of it
set macro_channel 4.0
set macro_halo 2.0
set grid_halo 1.0
set luma_side_channel 16.0
set vector_channel 6.0
set center_channel 12.0
# The eastern FIFO half's pins face the back of the western one, so their channel is wide enough for the pins to rise
set fifo_channel 16.0

# Macro groups by master and instance name
set groups {
  color_a      {fakeram_256x128    u_color_a*}
  color_b      {fakeram_256x128    u_color_b*}
  line_buffer  {fakeram_256x128    u_split_filter*}
  luma         {fakeram_256x64     u_luma*}
  vector_rows  {fakeram7_256x34    u_vectors*}
  panel_fifo   {fakeregfile_128x64 u_panel_fifo*}
}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_min_distance 0.192
set south_pin_span 80.0
set panel_pin_span 60.0

# Placement
set place_density 0.70
set place_pad 0
set port_buffer BUFx2_ASAP7_75t_L
# Slew limits seen on extracted wires run up to 4% over the estimate at placement
set slew_margin 10
set dont_use {*DFFHQx4_ASAP7* *DFFLQx4_ASAP7* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# A speed grade's own settings, where it has any (flow/grade_<GRADE>.tcl), come last and may change the above
if {[info exists ::env(GRADE)] && [file exists flow/grade_$::env(GRADE).tcl]} { source flow/grade_$::env(GRADE).tcl }
