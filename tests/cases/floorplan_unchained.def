VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN popayan_pd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
ROW ROW_0 asap7sc7p5t 540 1350 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1620 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - spare_1_dff SDFHx1_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - u_lost_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
    - u_reset_sync.stage\[0\]$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R + PLACED ( 7560 1350 ) N ;
    - u_ack_sync.meta$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1620 ) FS ;
    - spare_0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 3240 1620 ) FS ;
    - spare_0_dff DFFHQNx1_ASAP7_75t_R + PLACED ( 3456 1620 ) FS ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 5400 1620 ) FS ;
END COMPONENTS
END DESIGN
