VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outline ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 320 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
END COMPONENTS
END DESIGN
