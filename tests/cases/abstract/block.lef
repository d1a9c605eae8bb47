VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO test_block
  FOREIGN test_block 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  39.94 0 40.08 0.49 ;
    END
  END clk
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 29.85 0.8 30.15 ;
    END
  END din[0]
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 33.25 0.8 33.55 ;
    END
  END din[1]
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  99.2 29.85 100 30.15 ;
    END
  END dout
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  5 49.2 95 50.8 ;
        RECT  5 22 95 23.6 ;
    END
  END VPWR
  OBS
    LAYER met1 ;
     RECT  0 0 100 60 ;
    LAYER met4 ;
     RECT  0 0 100 60 ;
  END
END test_block
END LIBRARY
