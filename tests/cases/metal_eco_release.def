# ============================================================================
# metal_eco_release.def : release layout of the change check's bad case
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
NONDEFAULTRULES 1 ;
    - CLOCK_RULE
      + LAYER M2 WIDTH 18 SPACING 72
      + LAYER M3 WIDTH 18 SPACING 72
    ;
END NONDEFAULTRULES
COMPONENTS 7 ;
    - u1 INVx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u2 INVx2_ASAP7_75t_R + PLACED ( 1512 1080 ) N ;
    - spare_s_inv_0 INVx2_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
    - spare_s_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - u3 INVx2_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
    - u4 INVx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u5 INVx2_ASAP7_75t_R + PLACED ( 3672 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 4320 1350 ) ;
END SPECIALNETS
NETS 5 ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1215 1215 ) ( 1539 * )
      NEW M1 ( 1215 1215 ) VIA12
      NEW M1 ( 1539 1215 ) VIA12 ;
    - n2 ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 1647 1161 ) ( 2835 * )
      NEW M1 ( 1647 1161 ) VIA12
      NEW M1 ( 2835 1161 ) VIA12 ;
    - n3 ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M2 ( 2943 1269 ) ( 3267 * )
      NEW M1 ( 2943 1269 ) VIA12
      NEW M1 ( 3267 1269 ) VIA12 ;
    - spare_s_low_0 ( spare_s_tie_0 L ) ( spare_s_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 1971 1269 ) ( 2511 * )
      NEW M1 ( 1971 1269 ) VIA12
      NEW M1 ( 2511 1269 ) VIA12 ;
    - trunk + USE CLOCK + NONDEFAULTRULE CLOCK_RULE
      + ROUTED M2 ( 1000 1440 ) ( 3400 * ) ;
END NETS
END DESIGN
