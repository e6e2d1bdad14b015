# Abstract of a small block in the form of the hand-off
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny
  FOREIGN tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 12.96 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  10.056 0 10.08 0.084 ;
    END
  END clk
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.116 0.084 4.14 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.308 0.084 4.332 ;
    END
  END d[1]
  PIN q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  20.076 6.9 20.16 6.924 ;
    END
  END q[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4 0.5 5.6 12.46 ;
        RECT  14 0.5 15.6 12.46 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  9 0.5 10.6 12.46 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20.16 12.96 ;
    LAYER M2 ;
     RECT  0 0 20.16 12.96 ;
    LAYER M6 ;
     RECT  0 0 20.16 3.2 ;
     RECT  0 3.36 20.16 12.96 ;
    LAYER M7 ;
     RECT  0 0 8.4 12.96 ;
     RECT  8.56 0 20.16 12.96 ;
  END
END tiny

END LIBRARY
