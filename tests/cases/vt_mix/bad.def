VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flavours ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15120 10800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - cell_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 2160 ) N ;
    - cell_3 BUFx2_ASAP7_75t_SL + PLACED ( 5400 2160 ) N ;
    - cell_4 INVx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - cell_5 BUFx2_ASAP7_75t_L + PLACED ( 3240 2430 ) FS ;
END COMPONENTS
END DESIGN
