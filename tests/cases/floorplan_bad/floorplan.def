VERSION 5.8 ;
DESIGN lsc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 3000 3000 N DO 1744 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 3000 96730 N DO 1744 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_port0 lsc_port + FIXED ( 3000 3000 ) N ;
- u_port1 lsc_port + FIXED ( 43000 3000 ) FS ;
- u_sram0 fakeram7_256x32 + FIXED ( 10000 50000 ) N ;
- u_buffer INVx1_ASAP7_75t_L + PLACED ( 19000 40000 ) N ;
END COMPONENTS
PINS 3 ;
- rx0_clk + NET rx0_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 13000 0 ) N ;
- rx1_clk + NET rx1_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 400 ) + PLACED ( 8000 0 ) N ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M9 ( -12 0 ) ( 12 400 ) + PLACED ( 50000 0 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD + ROUTED M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 ) ;
END SPECIALNETS
END DESIGN
