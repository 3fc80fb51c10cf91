# Bad case for the views readback: pin a turned to an output, y missing, an extra pin z, d[1] inside the die,
# VSS as a power pin with two taps, and no obstruction on TopMetal2
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rdo_top
  FOREIGN rdo_top 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  50 0 50.2 0.72 ;
    END
  END clk
  PIN a
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 10 0.72 10.2 ;
    END
  END a
  PIN z
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 10 100 10.2 ;
    END
  END z
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 20 0.72 20.2 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  40 20 40.72 20.2 ;
    END
  END d[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  10 0 22 12 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  30 0 42 12 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  60 0 72 12 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 50 ;
    LAYER Metal2 ;
     RECT  0 0 100 50 ;
    LAYER Metal3 ;
     RECT  0 0 100 50 ;
    LAYER Metal4 ;
     RECT  0 0 100 50 ;
    LAYER Metal5 ;
     RECT  0 0 100 50 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 50 ;
  END
END rdo_top

END LIBRARY
