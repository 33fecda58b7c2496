VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unparsed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 1080 ) ;
ROW ROW_0 asap7sc7p5t 540 270 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_and AND2x2_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
    - hold1 + PLACED ( 540 540 ) FS ;
END COMPONENTS
END DESIGN
