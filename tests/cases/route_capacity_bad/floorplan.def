# Four partitions around a host column, with a 0.52 um strip under one SRAM.
# The east partitions and the SRAM sit 20 nm off the 0.5 um gcell grid.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 64000 ) ;
COMPONENTS 6 ;
    - u_port0 lsc_port + FIXED ( 1000 1000 ) N ;
    - u_port1 lsc_port + FIXED ( 11500 1000 ) N ;
    - u_port2 lsc_port + FIXED ( 32520 1000 ) N ;
    - u_port3 lsc_port + FIXED ( 43020 1000 ) N ;
    - u_column0\/u_bank\/u_bank_a_narrow\/u_macro fakeram7_256x32 + FIXED ( 2000 21520 ) N ;
    - u_strip\/u_stage BUFx2_ASAP7_75t_R + PLACED ( 24000 21000 ) N ;
END COMPONENTS
END DESIGN
