VERSION 5.8 ;
DESIGN gaeta_ser ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 224000 140000 ) ;
COMPONENTS 11 ;
- g_bank\[0\].g_slice\[0\].u_ram.u_ram fakeram_256x64 + FIXED ( 1080 96920 ) S ;
- g_bank\[0\].g_slice\[1\].u_ram.u_ram fakeram_256x64 + FIXED ( 56080 96920 ) S ;
- g_bank\[0\].g_slice\[2\].u_ram.u_ram fakeram_256x64 + FIXED ( 111080 96920 ) S ;
- g_bank\[0\].g_slice\[3\].u_ram.u_ram fakeram_256x64 + FIXED ( 166080 96920 ) S ;
- g_bank\[1\].g_slice\[0\].u_ram.u_ram fakeram_256x64 + FIXED ( 36800 96920 ) FS ;
- g_bank\[1\].g_slice\[1\].u_ram.u_ram fakeram_256x64 + FIXED ( 91800 96920 ) FS ;
- g_bank\[1\].g_slice\[2\].u_ram.u_ram fakeram_256x64 + FIXED ( 146800 96920 ) FS ;
- g_bank\[1\].g_slice\[3\].u_ram.u_ram fakeram_256x64 + FIXED ( 201800 96920 ) FS ;
- g_slot\[0\].u_ram.u_ram fakeram7_64x28 + FIXED ( 90000 90440 ) FS ;
- g_slot\[1\].u_ram.u_ram fakeram7_64x28 + FIXED ( 120000 90440 ) S ;
- u_reg SDFHx1_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 112000 0 ) N ;
- s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 2016 ) N ;
- s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 2160 ) N ;
- s_axis_tdata[2] + NET s_axis_tdata[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 2256 ) N ;
- s_axis_tdata[3] + NET s_axis_tdata[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 92856 ) N ;
END PINS
END DESIGN
