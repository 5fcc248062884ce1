VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splitter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2150 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 115560 FS DO 2150 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_color_a.g_bank[0].u_ram.u_macro fakeram_256x128 + FIXED ( 4000 10000 ) E ;
    - u_color_b.g_bank[0].u_ram.u_macro fakeram_256x128 + FIXED ( 95000 10000 ) FN ;
    - u_lane.sum_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 94000 20000 ) N ;
    - u_lane.add INVx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
    - u_lane.loose INVx1_ASAP7_75t_R ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -272 -50000 ) ( 272 50000 )
        + FIXED ( 60000 60000 ) N ;
    - axi_rdata[0] + NET axi_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5000 0 ) N ;
    - panel_valid + NET panel_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -12 ) ( 12 12 )
        + PLACED ( 120000 100000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 544 + SHAPE STRIPE ( 60000 0 ) ( 60000 120000 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
