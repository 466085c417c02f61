VERSION 5.8 ;
DESIGN mre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150660 209250 ) ;
PINS 4 ;
    - eg3_credit[0] + NET eg3_credit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 150618 5292 ) N ;
    - eg3_valid + NET eg3_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 150618 29292 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 118260 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 139836 42 ) N ;
END PINS
END DESIGN
