VERSION 5.8 ;
DESIGN mend_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - a ( u1 A ) ( u2 Y ) + USE SIGNAL
      + FIXED M3 ( 500 200 ) ( * 800 )
      NEW M2 ( 100 200 ) ( 500 * ) ;
    - b ( u3 A ) ( u4 Y ) + USE SIGNAL
      + ROUTED M2 ( 100 336 ) ( 500 * ) ;
END NETS
END DESIGN
