VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splitter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 12 ;
    - u_lane.add_0 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_lane.add_1 NAND2x1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - u_lane.add_2 NAND2x1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_lane.add_3 INVx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - u_lane.add_4 INVx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - u_lane.sum_reg SDFHx1_ASAP7_75t_L + PLACED ( 8640 2160 ) N ;
    - u_lane.carry_reg SDFHx1_ASAP7_75t_L + PLACED ( 12960 2160 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 3240 3240 ) N ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 17280 2160 ) N ;
END COMPONENTS
END DESIGN
