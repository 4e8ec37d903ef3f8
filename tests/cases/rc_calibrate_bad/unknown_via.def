VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 2 ;
- n1 ( u1 Y ) ( u2 A )
  + ROUTED Metal2 ( 1000 1000 ) ( 5000 * ) M2_M3_odd
  NEW Metal3 ( 5000 1000 ) ( * 8000 ) ;
- n2 ( u2 Y ) ( u3 A )
  + ROUTED Metal2 ( 2000 2000 ) ( 9000 * ) ;
END NETS
END DESIGN
