VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_groups_small ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 10 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 4000 4320 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 8000 4320 ) N ;
    - state_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 4320 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 4000 5400 ) FS ;
    - _100_ NAND2xp5_ASAP7_75t_SL + PLACED ( 8000 5400 ) FS ;
    - rebuffer1 BUFx2_ASAP7_75t_L + PLACED ( 12000 5400 ) FS ;
    - tie_1 TIEHIx1_ASAP7_75t_R + PLACED ( 16000 5400 ) FS ;
    - spare_south_0_inv_0 INVx2_ASAP7_75t_R + PLACED ( 20000 5400 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 4320 ) N ;
    - FILLER_0 DECAPx1_ASAP7_75t_R + PLACED ( 24000 5400 ) FS ;
END COMPONENTS
END DESIGN
