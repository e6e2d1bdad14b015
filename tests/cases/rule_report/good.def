VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 5 ;
    - clkbuf BUFx2 + PLACED ( 5000 2000 ) N ;
    - fill_a FILLER + PLACED ( 7946 2000 ) N ;
    - flop_a SDFHx1 + PLACED ( 8000 2000 ) N ;
    - flop_b SDFHx1 + PLACED ( 12000 2000 ) N ;
    - inv_a INVx1 + PLACED ( 9134 2000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1000 42 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( clkbuf A ) + USE CLOCK
      + ROUTED M5 ( 1000 42 ) ( * 2192 )
      NEW M5 ( 1000 2192 ) VIA56
      NEW M6 ( 1000 2192 ) ( 5045 * )
      NEW M6 ( 5045 2192 ) VIA56
      NEW M5 ( 5045 2192 ) ( * 2135 )
      NEW M5 ( 5045 2135 ) VIA45
      NEW M4 ( 5045 2135 ) VIA34
      NEW M3 ( 5045 2135 ) VIA23
      NEW M2 ( 5045 2135 ) ( 5060 * )
      NEW M2 ( 5045 2135 ) VIA12 ;
    - clknet ( clkbuf Y ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK
      + ROUTED M2 ( 5243 2135 ) ( 12027 * ) ;
    - data ( flop_a QN ) ( inv_a A ) + USE SIGNAL
      + ROUTED M6 ( 9035 2192 ) ( 9169 * ) ;
END NETS
END DESIGN
