VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_rail_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
VIAS 1 ;
    - via1_2_case + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 4  ;
END VIAS
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 20000 ) ( 190000 20000 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 100000 10000 ) ( 100000 90000 )
      NEW Metal1 0 + SHAPE STRIPE ( 100000 20000 ) via1_2_case ;
    - VSS + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10000 40000 ) ( 190000 40000 ) ;
END SPECIALNETS
END DESIGN
