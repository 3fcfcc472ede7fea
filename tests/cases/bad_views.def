# ----------------------------------------------------------------------
# bad_views.def  Small block of the view check cases
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 8640 ) ;
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -60 -3000 ) ( 60 3000 )
        + FIXED ( 3000 4320 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -3000 ) ( 60 3000 )
        + FIXED ( 7800 4320 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4320 ) N ;
    - south_req_ready + NET south_req_ready + DIRECTION OUTPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5400 42 ) N ;
    - south_req_tag[0] + NET south_req_tag[0] + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4320 42 ) N ;
    - south_req_tag[1] + NET south_req_tag[1] + DIRECTION INPUT + USE SIGNAL
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 4608 35 ) N ;
    - south_req_valid + NET south_req_valid + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6480 42 ) N ;
END PINS
END DESIGN
