# ============================================================================
# floorplan_pin_edge.def : lane pin on the north edge
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lamphuna_maa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 224752 150880 ) ;
PINS 3 ;
    - request_valid + NET request_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20028 ) N ;
    - lane0_valid + NET lane0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 70012 150880 ) N ;
    - reply_valid + NET reply_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 112012 150880 ) N ;
END PINS
END DESIGN
