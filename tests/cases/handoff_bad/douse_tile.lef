VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO douse_tile
  FOREIGN douse_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0 10 100 12 ;
      LAYER M9 ;
        RECT  20 0 22 50 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  0 15 100 17 ;
      LAYER M9 ;
        RECT  25 0 27 50 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.04 0 50.064 0.084 ;
    END
  END clk
  PIN noc_in_bogus
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.012 0.084 30.036 ;
    END
  END noc_in_bogus
  PIN noc_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  99.916 20.012 100 20.036 ;
    END
  END noc_in_valid
  OBS
    LAYER M1 ;
     RECT  0 0 100 50 ;
    LAYER M2 ;
     RECT  0 0 100 50 ;
    LAYER M3 ;
     RECT  0 0 100 50 ;
    LAYER M4 ;
     RECT  0 0 100 50 ;
    LAYER M5 ;
     RECT  0 0 100 50 ;
    LAYER M6 ;
     RECT  0 0 100 50 ;
    LAYER M7 ;
     RECT  0 0 100 50 ;
    LAYER M8 ;
     RECT  0 0 100 50 ;
    LAYER M9 ;
     RECT  0 0 100 50 ;
  END
END douse_tile

END LIBRARY
