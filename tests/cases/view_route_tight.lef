# ============================================================================
# view_route_tight.lef : keep-out of 0.04 um round each pin
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO view_case
  FOREIGN view_case 0 0 ;
  CLASS BLOCK ;
  SIZE 21.6 BY 10.8 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.992 0.084 5.016 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  21.516 3.024 21.6 3.048 ;
    END
  END data_out
  OBS
    LAYER M1 ;
      RECT 0 0 21.6 10.8 ;
    LAYER V1 ;
      RECT 0 0 21.6 10.8 ;
    LAYER M2 ;
      RECT 0 0 21.6 10.8 ;
    LAYER V2 ;
      RECT 0 0 21.6 10.8 ;
    LAYER M3 ;
      RECT 0 0 21.6 10.8 ;
    LAYER V3 ;
      RECT 0 0 21.6 10.8 ;
    LAYER M4 ;
      RECT 0.124 0 21.476 10.8 ;
      RECT 0 0 0.124 4.952 ;
      RECT 0 5.056 0.124 10.8 ;
      RECT 21.476 0 21.6 2.984 ;
      RECT 21.476 3.088 21.6 10.8 ;
    LAYER V4 ;
      RECT 0 0 21.6 10.8 ;
    LAYER M5 ;
      RECT 0 0 21.6 10.8 ;
    LAYER V5 ;
      RECT 0 0 21.6 10.8 ;
    LAYER M6 ;
      RECT 0 0 21.6 10.8 ;
    LAYER V6 ;
      RECT 0 0 21.6 10.8 ;
    LAYER M7 ;
      RECT 0 0 21.6 10.8 ;
    LAYER V7 ;
      RECT 0 0 21.6 10.8 ;
  END
END view_case
END LIBRARY
