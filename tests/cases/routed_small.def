VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 3 ;
- a ( u1 Y ) ( u2 A )
  + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
- b ( PIN b ) ( u3 A )
  + ROUTED M3 ( 500 500 ) ( * 900 ) ;
- c ( u4 Y ) ;
END NETS
END DESIGN
