VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN popayan_pd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 1350 N DO 2883 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 98380 FS DO 2883 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_queue fakeregfile_128x64 + FIXED ( 2160 1350 ) N ;
    - u_bank fakeregfile_64x64 + FIXED ( 2160 50220 ) FN ;
    - u_mask fakeregfile_64x64 + FIXED ( 15012 50220 ) FN ;
    - u_queue_logic BUFx2_ASAP7_75t_R + PLACED ( 40014 20250 ) N ;
    - u_bank_logic BUFx2_ASAP7_75t_R + PLACED ( 40014 60210 ) N ;
END COMPONENTS
NETS 3 ;
    - queue_data ( u_queue rdata_out[0] ) ( u_queue_logic A ) + USE SIGNAL ;
    - bank_data ( u_bank rdata_out[0] ) ( u_bank_logic A ) + USE SIGNAL ;
    - mask_data ( u_mask rdata_out[0] ) ( u_bank_logic A ) + USE SIGNAL ;
END NETS
END DESIGN
