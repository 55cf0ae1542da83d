VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO lsc_block
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END data_in[0]
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END data_out[0]
  PIN data_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END data_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END lsc_block
END LIBRARY
