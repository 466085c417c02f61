VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150660 209250 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -102474 ) ( 800 102474 )
        + FIXED ( 139360 104625 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 75324 209208 ) N ;
    - req_data[0] + NET req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 90516 ) N ;
    - req_data[1] + NET req_data[1] + DIRECTION INPUT + USE SIGNAL ;
END PINS
END DESIGN
