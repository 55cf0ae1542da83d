# written by make_case.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lsc_port
  CLASS BLOCK ;
  SIZE 65.232 BY 134.46 ;
  PIN rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.016 -0.2 20.040 0.2 ;
    END
  END rx_data[0]
  PIN rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.880 -0.2 20.904 0.2 ;
    END
  END rx_data[1]
  PIN rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.744 -0.2 21.768 0.2 ;
    END
  END rx_data[2]
  PIN rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.608 -0.2 22.632 0.2 ;
    END
  END rx_data[3]
  PIN rx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.472 -0.2 23.496 0.2 ;
    END
  END rx_data[4]
  PIN rx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.336 -0.2 24.360 0.2 ;
    END
  END rx_data[5]
  PIN rx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.200 -0.2 25.224 0.2 ;
    END
  END rx_data[6]
  PIN rx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.064 -0.2 26.088 0.2 ;
    END
  END rx_data[7]
  PIN rx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.928 -0.2 26.952 0.2 ;
    END
  END rx_data[8]
  PIN rx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.792 -0.2 27.816 0.2 ;
    END
  END rx_data[9]
  PIN rx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.656 -0.2 28.680 0.2 ;
    END
  END rx_data[10]
  PIN rx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.520 -0.2 29.544 0.2 ;
    END
  END rx_data[11]
  PIN rx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.384 -0.2 30.408 0.2 ;
    END
  END rx_data[12]
  PIN rx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.248 -0.2 31.272 0.2 ;
    END
  END rx_data[13]
  PIN rx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.112 -0.2 32.136 0.2 ;
    END
  END rx_data[14]
  PIN rx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.976 -0.2 33.000 0.2 ;
    END
  END rx_data[15]
  PIN rx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.840 -0.2 33.864 0.2 ;
    END
  END rx_data[16]
  PIN rx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.704 -0.2 34.728 0.2 ;
    END
  END rx_data[17]
  PIN rx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.568 -0.2 35.592 0.2 ;
    END
  END rx_data[18]
  PIN rx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.432 -0.2 36.456 0.2 ;
    END
  END rx_data[19]
  PIN rx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.296 -0.2 37.320 0.2 ;
    END
  END rx_clk
  PIN rx_stop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.160 -0.2 38.184 0.2 ;
    END
  END rx_stop[0]
  PIN rx_stop[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.024 -0.2 39.048 0.2 ;
    END
  END rx_stop[1]
  PIN rx_stop[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.888 -0.2 39.912 0.2 ;
    END
  END rx_stop[2]
  PIN rx_stop[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.752 -0.2 40.776 0.2 ;
    END
  END rx_stop[3]
  PIN rx_stop[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.616 -0.2 41.640 0.2 ;
    END
  END rx_stop[4]
  PIN rx_stop[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.480 -0.2 42.504 0.2 ;
    END
  END rx_stop[5]
  PIN rx_stop[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.344 -0.2 43.368 0.2 ;
    END
  END rx_stop[6]
  PIN rx_stop[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.208 -0.2 44.232 0.2 ;
    END
  END rx_stop[7]
  PIN rx_stop[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.072 -0.2 45.096 0.2 ;
    END
  END rx_stop[8]
END lsc_port

END LIBRARY
