# ============================================================================
# clock.tcl : lamphuna_maa clock tree and repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set clock_wire_layer     M5
set clock_max_skew       30
set clock_sink_slew      60
set clock_gate_pattern   ICG*

# Macro clock pins come off the source net before the tree is built.
set macro_clock_port     clk

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set cts_setup_margin     20
set hold_margin          10
