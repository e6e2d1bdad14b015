VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
ROW ROW_0 coresite 0 0 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_1 coresite 0 270 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_2 coresite 0 540 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_3 coresite 0 810 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_4 coresite 0 1080 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_5 coresite 0 1350 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_6 coresite 0 1620 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_7 coresite 0 1890 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_8 coresite 0 2160 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_9 coresite 0 2430 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_10 coresite 0 2700 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_11 coresite 0 2970 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_12 coresite 0 3240 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_13 coresite 0 3510 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_14 coresite 0 3780 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_15 coresite 0 4050 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_16 coresite 0 4320 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_17 coresite 0 4590 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_18 coresite 0 4860 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_19 coresite 0 5130 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_20 coresite 0 5400 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_21 coresite 0 5670 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_22 coresite 0 5940 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_23 coresite 0 6210 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_24 coresite 0 6480 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_25 coresite 0 6750 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_26 coresite 0 7020 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_27 coresite 0 7290 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_28 coresite 0 7560 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_29 coresite 0 7830 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_30 coresite 0 8100 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_31 coresite 0 8370 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_32 coresite 0 8640 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_33 coresite 0 8910 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_34 coresite 0 9180 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_35 coresite 0 9450 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_36 coresite 0 9720 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_37 coresite 0 9990 FS DO 370 BY 1 STEP 54 0 ;
ROW ROW_38 coresite 0 10260 N DO 370 BY 1 STEP 54 0 ;
ROW ROW_39 coresite 0 10530 FS DO 370 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_ram ram_block + FIXED ( 17300 0 ) N ;
    - u_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 11000 9180 ) N ;
    - u_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 7000 4320 ) N ;
    - u_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 14000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 19892 2700 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 0 10530 ) FS ;
    - DECAP_0 DECAPx1_ASAP7_75t_L + PLACED ( 19784 5400 ) N ;
    - spare_g00_inv1_0 INVx1_ASAP7_75t_L + FIXED ( 2000 1080 ) N ;
    - spare_g00_inv1_1 INVx1_ASAP7_75t_L + FIXED ( 2162 1080 ) N ;
    - spare_g00_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 2324 1080 ) N ;
    - spare_g01_inv1_0 INVx1_ASAP7_75t_L + FIXED ( 12000 8100 ) FS ;
    - spare_g01_inv1_1 INVx1_ASAP7_75t_L + FIXED ( 12162 8100 ) FS ;
    - spare_g01_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 12324 8100 ) FS ;
END COMPONENTS
NETS 4 ;
    - spare_g00_low ( spare_g00_tielo_0 L ) ( spare_g00_inv1_0 A ) ( spare_g00_inv1_1 A ) + USE SIGNAL ;
    - spare_g01_low ( spare_g01_tielo_0 L ) ( spare_g01_inv1_0 A )
      ( spare_g01_inv1_1 A ) + USE SIGNAL ;
    - n_buffer ( u_buffer_0 Y ) ( u_buffer_1 A ) + USE SIGNAL ;
    - n_flop ( u_flop_0 QN ) ( u_buffer_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
