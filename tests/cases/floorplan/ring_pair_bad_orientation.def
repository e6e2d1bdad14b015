VERSION 5.8 ;
DESIGN gaeta_ser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 224000 140000 ) ;
COMPONENTS 5 ;
- u_ring.g_bank\[0\].u_ram.u_ram fakeram7_256x256 + FIXED ( 100000 54920 ) S ;
- u_ring.g_bank\[1\].u_ram.u_ram fakeram7_256x256 + FIXED ( 151250 54920 ) S ;
- u_prefix_slots.g_bank\[0\].u_ram.u_ram fakeram7_64x28 + FIXED ( 118620 48440 ) S ;
- u_prefix_slots.g_bank\[1\].u_ram.u_ram fakeram7_64x28 + FIXED ( 151250 48440 ) FS ;
- u_reg SDFHx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 112000 0 ) N ;
END PINS
END DESIGN
