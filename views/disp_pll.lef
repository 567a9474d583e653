# Written by flow/views/make_pll_views.py: change that script and run it again, never this file.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO disp_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN disp_pll 0 0 ;
  SIZE 36.000 BY 28.000 ;
  SYMMETRY X Y ;
  PIN refclk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.240 0.400 6.264 ;
    END
  END refclk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.680 0.400 7.704 ;
    END
  END enable
  PIN div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.640 0.400 8.664 ;
    END
  END div[0]
  PIN div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.600 0.400 9.624 ;
    END
  END div[1]
  PIN div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.560 0.400 10.584 ;
    END
  END div[2]
  PIN div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.520 0.400 11.544 ;
    END
  END div[3]
  PIN div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.480 0.400 12.504 ;
    END
  END div[4]
  PIN div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.440 0.400 13.464 ;
    END
  END div[5]
  PIN div[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.400 0.400 14.424 ;
    END
  END div[6]
  PIN div[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.360 0.400 15.384 ;
    END
  END div[7]
  PIN div[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.320 0.400 16.344 ;
    END
  END div[8]
  PIN div[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.280 0.400 17.304 ;
    END
  END div[9]
  PIN div[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.240 0.400 18.264 ;
    END
  END div[10]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.160 0.400 20.184 ;
    END
  END lock
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.000 0.400 24.024 ;
    END
  END clk_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.500 6.400 35.500 8.000 ;
        RECT 0.500 15.200 35.500 16.800 ;
        RECT 0.500 24.000 35.500 25.600 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.500 2.000 35.500 3.600 ;
        RECT 0.500 10.800 35.500 12.400 ;
        RECT 0.500 19.600 35.500 21.200 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 36.000 28.000 ;
    LAYER M4 ;
      RECT 0.472 0.000 36.000 28.000 ;
      RECT 0.000 0.000 0.472 6.168 ;
      RECT 0.000 6.336 0.472 7.608 ;
      RECT 0.000 7.776 0.472 8.568 ;
      RECT 0.000 8.736 0.472 9.528 ;
      RECT 0.000 9.696 0.472 10.488 ;
      RECT 0.000 10.656 0.472 11.448 ;
      RECT 0.000 11.616 0.472 12.408 ;
      RECT 0.000 12.576 0.472 13.368 ;
      RECT 0.000 13.536 0.472 14.328 ;
      RECT 0.000 14.496 0.472 15.288 ;
      RECT 0.000 15.456 0.472 16.248 ;
      RECT 0.000 16.416 0.472 17.208 ;
      RECT 0.000 17.376 0.472 18.168 ;
      RECT 0.000 18.336 0.472 20.088 ;
      RECT 0.000 20.256 0.472 23.928 ;
      RECT 0.000 24.096 0.472 28.000 ;
  END
END disp_pll

END LIBRARY
