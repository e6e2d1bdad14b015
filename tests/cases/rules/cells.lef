VERSION 5.8 ;
SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END core
MACRO AO22x1
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
  PIN A1
    DIRECTION INPUT ;
  END A1
  PIN A2
    DIRECTION INPUT ;
  END A2
  PIN B1
    DIRECTION INPUT ;
  END B1
  PIN B2
    DIRECTION INPUT ;
  END B2
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    USE POWER ;
  END VDD
END AO22x1
MACRO INVx1
  CLASS CORE ;
  SIZE 0.162 BY 0.270 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1
END LIBRARY
