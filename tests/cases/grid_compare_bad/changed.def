VERSION 5.8 ;
DESIGN fap_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 50000 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 125600 52000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 20000 ) ( 190000 20000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 10000 75000 ) ( 190000 75000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 11340 ) ( 190000 11340 ) ;
    - VSS ( PIN VSS ) ( * VSS ) ( FILLER_0_4 VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 46460 ) ( 190000 46460 ) ;
END SPECIALNETS
END DESIGN
