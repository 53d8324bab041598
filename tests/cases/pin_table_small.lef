# l2s.lef    small abstract for the pin table tests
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
        RECT  347.331 127.36 347.4 127.392 ;
    END
  END clk_core
  PIN fab_in_addr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.56 231.516 130.584 231.6 ;
    END
  END fab_in_addr[13]
  PIN notice_epoch
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 76.16 0.069 76.192 ;
    END
  END notice_epoch
  PIN xbar_rsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  121.216 0 121.248 0.069 ;
    END
  END xbar_rsp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  314.88 1.071 316.88 230.319 ;
        RECT  274.88 1.071 276.88 230.319 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 347.4 173.7 ;
     RECT  0 173.7 277.92 231.6 ;
    LAYER M9 ;
     RECT  0 0 347.4 231.6 ;
  END
END l2s
END LIBRARY
