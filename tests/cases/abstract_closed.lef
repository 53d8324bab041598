# generated-by: a test case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO l2s
  FOREIGN l2s 0 0 ;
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
     RECT  0 0 347.4 231.6 ;
    LAYER M1 ;
     RECT  0 0 347.4 231.6 ;
    LAYER M2 ;
     RECT  0 0 347.4 231.6 ;
    LAYER M3 ;
     RECT  0 0 347.4 231.6 ;
    LAYER M4 ;
     RECT  0 0 347.4 231.6 ;
    LAYER M5 ;
     RECT  0 0 347.4 231.6 ;
    LAYER M6 ;
     RECT  0 0 347.4 231.6 ;
  END
END l2s
END LIBRARY
