# ============================================================================
# floorplan_macro_field.def : macro field and pins with seven faults
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lamphuna_maa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 219024 146880 ) ;
COMPONENTS 28 ;
    - banks\[0\].pipeline.g_macro\[0\].context_memory.macro fakeram7_128x64 + FIXED ( 2216 98928 ) FN ;
    - banks\[0\].pipeline.g_macro\[0\].nack_memory.macro fakeregfile_128x64 + FIXED ( 2224 65328 ) FN ;
    - banks\[0\].pipeline.g_macro\[0\].pending_memory.macro fakeregfile_128x64 + FIXED ( 2224 31728 ) FN ;
    - banks\[0\].pipeline.g_macro\[1\].context_memory.macro fakeram7_128x64 + FIXED ( 39072 98928 ) N ;
    - banks\[0\].pipeline.g_macro\[1\].nack_memory.macro fakeregfile_128x64 + FIXED ( 47424 65328 ) N ;
    - banks\[0\].pipeline.g_macro\[1\].pending_memory.macro fakeregfile_128x64 + FIXED ( 47424 31728 ) N ;
    - banks\[1\].pipeline.g_macro\[0\].context_memory.macro fakeram7_128x64 + FIXED ( 92736 98928 ) FN ;
    - banks\[1\].pipeline.g_macro\[0\].nack_memory.macro fakeregfile_128x64 + FIXED ( 101088 65328 ) FN ;
    - banks\[1\].pipeline.g_macro\[0\].pending_memory.macro fakeregfile_128x64 + FIXED ( 101088 31728 ) FN ;
    - banks\[1\].pipeline.g_macro\[1\].context_memory.macro fakeram7_128x64 + FIXED ( 55880 98928 ) N ;
    - banks\[1\].pipeline.g_macro\[1\].nack_memory.macro fakeregfile_128x64 + FIXED ( 55888 65328 ) N ;
    - banks\[1\].pipeline.g_macro\[1\].pending_memory.macro fakeregfile_128x64 + FIXED ( 55888 31728 ) N ;
    - banks\[2\].pipeline.g_macro\[0\].context_memory.macro fakeram7_128x64 + FIXED ( 109592 98928 ) FN ;
    - banks\[2\].pipeline.g_macro\[0\].nack_memory.macro fakeregfile_128x64 + FIXED ( 109552 65328 ) N ;
    - banks\[2\].pipeline.g_macro\[0\].pending_memory.macro fakeregfile_128x64 + FIXED ( 109552 31728 ) FN ;
    - banks\[2\].pipeline.g_macro\[1\].context_memory.macro fakeram7_128x64 + FIXED ( 146400 98928 ) N ;
    - banks\[2\].pipeline.g_macro\[1\].nack_memory.macro fakeregfile_128x64 + FIXED ( 154752 65328 ) N ;
    - banks\[2\].pipeline.g_macro\[1\].pending_memory.macro fakeregfile_128x64 + FIXED ( 154752 31728 ) N ;
    - banks\[3\].pipeline.g_macro\[0\].context_memory.macro fakeram7_128x64 + FIXED ( 163256 98928 ) FN ;
    - banks\[3\].pipeline.g_macro\[0\].nack_memory.macro fakeregfile_128x64 + FIXED ( 163264 65328 ) FN ;
    - banks\[3\].pipeline.g_macro\[0\].pending_memory.macro fakeregfile_128x64 + FIXED ( 163264 31728 ) FN ;
    - banks\[3\].pipeline.g_macro\[1\].context_memory.macro fakeram7_128x64 + FIXED ( 192064 98928 ) N ;
    - banks\[3\].pipeline.g_macro\[1\].nack_memory.macro fakeregfile_128x64 + FIXED ( 200464 65328 ) N ;
    - banks\[3\].pipeline.g_macro\[1\].pending_memory.macro fakeregfile_128x64 + FIXED ( 200464 31728 ) N ;
    - reply_arbiter.queue.macro fakeregfile_32x46 + FIXED ( 20000 120528 ) N ;
    - _000001_ INVx1_ASAP7_75t_R + PLACED ( 11000 40000 ) N ;
    - spare_south_0_inv_0 INVx2_ASAP7_75t_R + PLACED ( 20000 17064 ) N ;
    - spare_south_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 20324 17064 ) N ;
END COMPONENTS
PINS 5 ;
    - request_valid + NET request_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 130000 ) N ;
    - replicate_valid + NET replicate_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 130956 ) N ;
    - lane0_valid + NET lane0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 74028 42 ) N ;
    - reply_valid + NET reply_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 107820 146838 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 218982 28428 ) N ;
END PINS
END DESIGN
