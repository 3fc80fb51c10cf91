VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN report_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -6000 -6000 ) ( 6000 6000 )
        + FIXED ( 100000 6000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -6000 -6000 ) ( 6000 6000 )
        + FIXED ( 150000 6000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 20000 ) ( 190000 20000 )
      NEW TopMetal2 12000 + SHAPE STRIPE ( 100000 0 ) ( 100000 30000 ) ;
    - VSS + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 40000 ) ( 190000 40000 )
      NEW TopMetal2 12000 + SHAPE STRIPE ( 150000 0 ) ( 150000 50000 ) ;
END SPECIALNETS
END DESIGN
