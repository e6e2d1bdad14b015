VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.039 ;
  WIDTH 0.018 ;
END M2
LAYER V2
  TYPE CUT ;
END V2
LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
END M3
LAYER V3
  TYPE CUT ;
END V3
LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
END M4
LAYER V4
  TYPE CUT ;
END V4
LAYER M5
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
END M5
LAYER V5
  TYPE CUT ;
END V5
LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
END M6
LAYER V6
  TYPE CUT ;
END V6
LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.064 ;
  WIDTH 0.032 ;
END M7
VIA VIA12 Default
  LAYER M1 ;
 RECT -0.009 -0.009 0.009 0.009 ;
  LAYER M2 ;
 RECT -0.013 -0.009 0.013 0.009 ;
  LAYER V1 ;
 RECT -0.009 -0.009 0.009 0.009 ;
END VIA12
VIA VIA23 Default
  LAYER M2 ;
 RECT -0.013 -0.009 0.013 0.009 ;
  LAYER M3 ;
 RECT -0.009 -0.013 0.009 0.013 ;
  LAYER V2 ;
 RECT -0.009 -0.009 0.009 0.009 ;
END VIA23
VIA VIA34 Default
  LAYER M3 ;
 RECT -0.009 -0.021 0.009 0.021 ;
  LAYER M4 ;
 RECT -0.021 -0.012 0.021 0.012 ;
  LAYER V3 ;
 RECT -0.009 -0.009 0.009 0.009 ;
END VIA34
VIA VIA45 Default
  LAYER M4 ;
 RECT -0.024 -0.012 0.024 0.012 ;
  LAYER M5 ;
 RECT -0.012 -0.024 0.012 0.024 ;
  LAYER V4 ;
 RECT -0.012 -0.012 0.012 0.012 ;
END VIA45
VIA VIA56 Default
  LAYER M5 ;
 RECT -0.012 -0.028 0.012 0.028 ;
  LAYER M6 ;
 RECT -0.028 -0.016 0.028 0.016 ;
  LAYER V5 ;
 RECT -0.012 -0.012 0.012 0.012 ;
END VIA56
END LIBRARY
