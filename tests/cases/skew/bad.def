VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 320 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 320 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 320 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - flop_early DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop_late DFFHQNx1_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
    - buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 5400 2430 ) FS ;
    - buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 6480 2430 ) FS ;
    - buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 7560 2430 ) FS ;
    - buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 8640 2430 ) FS ;
    - buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 9720 2430 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 0 ) ( 12 72 ) + PLACED ( 0 2400 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( flop_early CLK ) ( buffer_0 A ) + USE CLOCK ;
    - clock_0 ( buffer_0 Y ) ( buffer_1 A ) + USE CLOCK ;
    - clock_1 ( buffer_1 Y ) ( buffer_2 A ) + USE CLOCK ;
    - clock_2 ( buffer_2 Y ) ( buffer_3 A ) + USE CLOCK ;
    - clock_3 ( buffer_3 Y ) ( buffer_4 A ) + USE CLOCK ;
    - clock_4 ( buffer_4 Y ) ( buffer_5 A ) + USE CLOCK ;
    - clock_5 ( buffer_5 Y ) ( buffer_6 A ) + USE CLOCK ;
    - clock_6 ( buffer_6 Y ) ( buffer_7 A ) + USE CLOCK ;
    - clock_7 ( buffer_7 Y ) ( flop_late CLK ) + USE CLOCK ;
    - data ( flop_early QN ) ( flop_late D ) + USE SIGNAL ;
    - loop ( flop_late QN ) ( flop_early D ) + USE SIGNAL ;
END NETS
END DESIGN
