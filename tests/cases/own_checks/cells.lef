VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE coresite
  CLASS CORE ;
  SYMMETRY Y ;
  SIZE 0.054 BY 0.270 ;
END coresite

MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.540 BY 0.270 ;
  SITE coresite ;
END BUFx2_ASAP7_75t_L

MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.540 BY 0.270 ;
  SITE coresite ;
END BUFx2_ASAP7_75t_SL

MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  ORIGIN 0 0 ;
  SIZE 0.108 BY 0.270 ;
  SITE coresite ;
END TAPCELL_ASAP7_75t_L

MACRO FILLER_ASAP7_75t_L
  CLASS CORE SPACER ;
  ORIGIN 0 0 ;
  SIZE 0.054 BY 0.270 ;
  SITE coresite ;
END FILLER_ASAP7_75t_L

MACRO ram_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.700 BY 1.350 ;
END ram_block

END LIBRARY
