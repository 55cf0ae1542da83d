VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lsc_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 21600 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -100 ) ( 12 100 ) + PLACED ( 5000 21500 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -100 ) ( 12 100 ) + PLACED ( 2000 21500 ) N ;
    - data_out[0] + NET data_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -100 ) ( 12 100 ) + PLACED ( 2000 100 ) N ;
    - data_out[1] + NET data_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -100 ) ( 12 100 ) + PLACED ( 4000 100 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( capture CLK ) ( launch CLK ) + USE CLOCK ;
    - data_in[0] ( PIN data_in[0] ) ( capture D ) + USE SIGNAL ;
    - data_out[0] ( PIN data_out[0] ) ( launch QN ) + USE SIGNAL ;
    - data_out[1] ( PIN data_out[1] ) ( capture QN ) + USE SIGNAL ;
END NETS
END DESIGN
