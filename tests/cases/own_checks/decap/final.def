VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1350 ) ;
ROW ROW_0 coresite 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 coresite 0 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 coresite 0 810 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 23 ;
    - u_ram ram_block + FIXED ( 4320 405 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 540 ) N ;
    - u_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 108 0 ) N ;
    - u_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 108 540 ) N ;
    - u_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - u_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 1000 945 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_L + PLACED ( 432 0 ) N ;
    - DECAP_1 DECAPx10_ASAP7_75t_L + PLACED ( 1512 0 ) N ;
    - DECAP_2 DECAPx10_ASAP7_75t_L + PLACED ( 2592 0 ) N ;
    - DECAP_3 DECAPx10_ASAP7_75t_L + PLACED ( 3672 0 ) N ;
    - DECAP_4 DECAPx1_ASAP7_75t_L + PLACED ( 4752 0 ) N ;
    - DECAP_5 DECAPx10_ASAP7_75t_L + PLACED ( 324 270 ) FS ;
    - DECAP_6 DECAPx10_ASAP7_75t_L + PLACED ( 1404 270 ) FS ;
    - DECAP_7 DECAPx1_ASAP7_75t_L + PLACED ( 2484 270 ) FS ;
    - DECAP_8 DECAPx10_ASAP7_75t_L
      + PLACED ( 2000 810 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 4914 0 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 4968 0 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_L + PLACED ( 2646 270 ) FS ;
    - FILLER_3 FILLER_ASAP7_75t_L + PLACED ( 432 540 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_L + PLACED ( 486 540 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_L + PLACED ( 3080 810 ) FS ;
    - FILLER_6 FILLER_ASAP7_75t_L + PLACED ( 3134 810 ) FS ;
END COMPONENTS
END DESIGN
