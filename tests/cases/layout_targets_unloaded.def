VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unloaded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 1080 ) ;
ROW ROW_0 asap7sc7p5t 540 270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 540 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - u_half HAxp5_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
    - u_out_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - rebuffer7 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2592 270 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_R + PLACED ( 540 540 ) FS ;
    - spare_0_buf2 BUFx2_ASAP7_75t_R + PLACED ( 756 540 ) FS ;
    - spare_0_dff DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 540 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2268 540 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 2376 540 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
    - in ( PIN in ) ( u_half A ) + USE SIGNAL ;
    - state ( u_flop QN ) ( u_half B ) ( rebuffer7 A )
      + USE SIGNAL ;
    - carry ( u_half CON ) ( u_flop D ) + USE SIGNAL ;
    - sum ( u_half SN ) + USE SIGNAL ;
    - out ( u_out_buffer Y ) ( PIN out ) + USE SIGNAL ;
    - net7 ( rebuffer7 Y ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tielo L ) ( spare_0_buf2 A ) ( spare_0_dff CLK ) ( spare_0_dff D ) + USE SIGNAL ;
END NETS
END DESIGN
