VERSION 5.8 ;
SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END core
MACRO BUFx2
  CLASS CORE ;
  SIZE 0.270 BY 0.270 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.018 0.126 0.073 0.144 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.234 0.036 0.252 0.234 ;
    END
  END Y
END BUFx2
MACRO INVx1
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
  SITE core ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.018 0.126 0.052 0.144 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.126 0.036 0.144 0.234 ;
    END
  END Y
END INVx1
MACRO SDFHx1
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
  SITE core ;
  PIN CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.018 0.054 0.036 0.216 ;
    END
  END CLK
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.234 0.054 0.252 0.216 ;
    END
  END D
  PIN SE
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.450 0.054 0.468 0.216 ;
    END
  END SE
  PIN SI
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 0.666 0.054 0.684 0.216 ;
    END
  END SI
  PIN QN
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 1.026 0.054 1.044 0.216 ;
    END
  END QN
END SDFHx1
MACRO FILLER
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.270 ;
  SITE core ;
END FILLER
END LIBRARY
