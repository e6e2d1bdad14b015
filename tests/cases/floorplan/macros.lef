VERSION 5.8 ;
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.720 BY 42.000 ;
END fakeram_256x64
MACRO fakeram7_256x256
  CLASS BLOCK ;
  SIZE 33.250 BY 84.000 ;
END fakeram7_256x256
MACRO fakeram7_64x28
  CLASS BLOCK ;
  SIZE 14.630 BY 6.000 ;
END fakeram7_64x28
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
END SDFHx1_ASAP7_75t_L
END LIBRARY
