VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN test_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
PINS 5 ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -45000 -800 ) ( 45000 800 )
        + LAYER met5 ( -45000 -28000 ) ( 45000 -26400 )
        + FIXED ( 50000 50000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 40010 245 ) N ;
    - din[0] + NET din[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 30000 ) N ;
    - din[1] + NET din[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -150 -400 ) ( 150 400 )
        + FIXED ( 400 33400 ) E ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 99600 30000 ) N ;
END PINS
END DESIGN
