VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 coresite 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 coresite 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 coresite 0 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 coresite 0 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 coresite 0 1350 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_6 coresite 0 1620 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_7 coresite 0 1890 FS DO 50 BY 1 STEP 54 0 ;
ROW ROW_8 coresite 0 2160 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_9 coresite 0 2430 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 43 ;
    - u_ram ram_block + FIXED ( 2700 1350 ) N ;
    - u_buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u_buffer_2 BUFx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_buffer_3 BUFx2_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - u_buffer_4 BUFx2_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u_buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 2700 0 ) N ;
    - u_buffer_6 BUFx2_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - u_buffer_7 BUFx2_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - u_buffer_8 BUFx2_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - u_buffer_9 BUFx2_ASAP7_75t_L + PLACED ( 4860 0 ) N ;
    - u_buffer_10 BUFx2_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - u_buffer_11 BUFx2_ASAP7_75t_L + PLACED ( 540 270 ) N ;
    - u_buffer_12 BUFx2_ASAP7_75t_L + PLACED ( 1080 270 ) N ;
    - u_buffer_13 BUFx2_ASAP7_75t_L + PLACED ( 1620 270 ) N ;
    - u_buffer_14 BUFx2_ASAP7_75t_L + PLACED ( 2160 270 ) N ;
    - u_buffer_15 BUFx2_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
    - u_buffer_16 BUFx2_ASAP7_75t_L + PLACED ( 3240 270 ) N ;
    - u_buffer_17 BUFx2_ASAP7_75t_L + PLACED ( 3780 270 ) N ;
    - u_buffer_18 BUFx2_ASAP7_75t_L + PLACED ( 4320 270 ) N ;
    - u_buffer_19 BUFx2_ASAP7_75t_L + PLACED ( 4860 270 ) N ;
    - u_buffer_20 BUFx2_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - u_buffer_21 BUFx2_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - u_buffer_22 BUFx2_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - u_buffer_23 BUFx2_ASAP7_75t_L + PLACED ( 1620 540 ) N ;
    - u_buffer_24 BUFx2_ASAP7_75t_L + PLACED ( 2160 540 ) N ;
    - u_buffer_25 BUFx2_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
    - u_buffer_26 BUFx2_ASAP7_75t_L + PLACED ( 3240 540 ) N ;
    - u_buffer_27 BUFx2_ASAP7_75t_L + PLACED ( 3780 540 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 540 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + FIXED ( 0 1620 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + SOURCE DIST
      + PLACED ( 0 2430 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + SOURCE DIST
      + PLACED ( 54 2430 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_L + SOURCE DIST
      + PLACED ( 108 2430 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_L + SOURCE DIST
      + PLACED ( 162 2430 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_L + SOURCE DIST
      + PLACED ( 216 2430 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_L + SOURCE DIST
      + PLACED ( 270 2430 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_L + SOURCE DIST
      + PLACED ( 324 2430 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_L + SOURCE DIST
      + PLACED ( 378 2430 ) N ;
    - FILLER_8 FILLER_ASAP7_75t_L + SOURCE DIST
      + PLACED ( 432 2430 ) N ;
    - FILLER_9 FILLER_ASAP7_75t_L + SOURCE DIST
      + PLACED ( 486 2430 ) N ;
END COMPONENTS
END DESIGN
