VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN padding ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15120 10800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - hold3 BUFx4_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 5400 2430 ) FS ;
END COMPONENTS
END DESIGN
