# generated-by: a test case
VERSION 5.8 ;
MACRO l2s
  CLASS BLOCK ;
  SIZE 347.4 BY 231.6 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  347.331 127.744 347.4 127.776 ;
    END
  END clk_core
  OBS
    LAYER RVTN ;
     RECT  10 10 200 150 ;
    LAYER M1 ;
     RECT  10 10 200 150 ;
    LAYER M2 ;
     RECT  10 10 277.9 150 ;
    LAYER M3 ;
     RECT  10 10 200 231.6 ;
    LAYER M4 ;
     RECT  300 10 340 173.7 ;
    LAYER M5 ;
     RECT  10 200 277.92 220 ;
    LAYER M6 ;
     RECT  290 180 300 231 ;
  END
END l2s
END LIBRARY
