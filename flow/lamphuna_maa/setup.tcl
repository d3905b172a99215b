# ============================================================================
# setup.tcl : lamphuna_maa block settings
# ============================================================================

set design              lamphuna_maa

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_utilization    0.62
set core_aspect         1.5
set core_margin         2.16
set south_band_share    0.55

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set bank_pattern        {banks\W*(\d+)\W}
set bank_pairs          4
set pending_pattern     {pending_memory}
set nack_pattern        {nack_memory}
set context_pattern     {context_memory}
set reply_queue_master  fakeregfile_32x46
set macro_halo_x        2.16
set macro_halo_y        1.08

# The RAM macros' M4 obstruction is wide metal, which needs 72 nm to the
# next macro, so neighbouring pairs stand at least that far apart.
set macro_back_gap      0.072

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

set tap_distance        25
set tap_reach           30

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_vertical    M5
set pin_layer_horizontal  M4
set lane_span_share       0.6
set reply_span_share      0.3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Synchronizer first stages and reset synchronizers stay plain flops.
set scan_keep           {*sync*stage1* *reset_sync*}
set scan_enable_port    scan_en
set scan_core_chains    16
set scan_core_clock     clk
set scan_timer_clock    tick_clk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.62
set place_setup_margin  0.0
