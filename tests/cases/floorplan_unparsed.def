VERSION 5.8 ;
DESIGN popayan_pd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 1350 N DO 2883 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 98380 FS DO 2883 BY 1 STEP 54 0 ;
FLOORPLANNOTE unknown statement ;
END DESIGN
