VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 1080 ) ;
ROW ROW_0 asap7sc7p5t 540 270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 540 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - hold_record_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - hold_record_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
    - u_and AND2x2_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 3024 270 ) N ;
    - hold1 HB4xp67_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 918 540 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1134 540 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 1242 540 ) FS ;
END COMPONENTS
END DESIGN
