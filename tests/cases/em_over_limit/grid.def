VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
VIAS 1 ;
    - via6_7_case + VIARULE viaTop2Array + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 1050 500 500 570  + ROWCOL 2 1  ;
END VIAS
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 10000 20000 ) ( 190000 20000 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 100000 10000 ) ( 100000 90000 )
      NEW TopMetal2 0 + SHAPE STRIPE ( 100000 20000 ) via6_7_case ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 10000 60000 ) ( 190000 60000 ) ;
END SPECIALNETS
END DESIGN
