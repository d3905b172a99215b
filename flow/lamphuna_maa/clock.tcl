# ============================================================================
# clock.tcl : lamphuna_maa clock tree and repair settings
# ============================================================================

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set clock_wire_layer      M5
set clock_max_skew        20
set clock_sink_slew       60
set clock_gate_pattern    ICG*

# Aim for every net of the tree at placement, below the 80 ps limit of the
# constraints, since global routes read up to a quarter slower. Wires of
# the upper levels are broken every 120 um, since their far ends are where
# the slew grows and no larger driver helps.
set clock_slew_aim        60
set clock_buffer_distance 120

# Macro clock pins come off the source net before the tree is built.
set macro_clock_port      clk

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set cts_setup_margin      15

# Just under 0, hold repair pads only the ends that miss hold. At 0 and
# above it also pads every end that meets hold narrowly, to about 10 ps,
# which took 2,700 buffers after the tree. The routed stage buffers the few
# ends left under its own margin.
set hold_margin           -1
