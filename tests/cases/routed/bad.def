VERSION 5.8 ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - routed_net ( u_one Y ) ( u_two A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 900 * ) ;
    - open_net ( u_two Y ) ( u_three A ) + USE SIGNAL ;
END NETS
END DESIGN
