VERSION 5.8 ;
MACRO lsc_port
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
  PIN rx_clk
    PORT
      LAYER M5 ;
      RECT 9.988 0 10.012 0.4 ;
    END
  END rx_clk
END lsc_port
MACRO fakeram7_256x32
  CLASS BLOCK ;
  SIZE 8.36 BY 42 ;
END fakeram7_256x32
MACRO INVx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_L
END LIBRARY
