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

# Fixed from the 4-bank placement of commit eee1a31, which sized it at 62%
# (die 218.592 x 149.040 um)
set core_size           {214.272 144.720}
set south_band_share    0.55

# The bank sets stand in one tier of four banks across the core
set field_tiers         1

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set bank_pattern        {banks\W*(\d+)\W}
set set_pattern         {g_macro\W*(\d+)\W}
set pending_pattern     {pending_memory}
set nack_pattern        {nack_memory}
set context_pattern     {context_memory}
set reply_queue_master  fakeregfile_32x46
set macro_halo_x        2.16
set macro_halo_y        1.08

# The RAM macros' M4 obstruction is wide metal, which needs 72 nm to the
# next macro, so neighbouring banks stand at least that far apart.
set macro_back_gap      0.072

# A tier of sets stands this far above the one below. Abutted, the lowest
# pins of the upper pending macros lay 48 nm from the lower context macros'
# obstruction, and the router left spacing faults at each of them.
set macro_tier_gap      0.288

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

# The boundary of release 1.1, which release 1.2 keeps
set pin_boundary          views/lamphuna_maa.lef
set lane_span_share       0.6
set reply_span_share      0.3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Synchronizer first stages and reset synchronizers stay plain flops.
set scan_keep           {*sync*stage1* *reset_sync*}
set scan_enable_port    scan_en
set scan_mux_cell       AO22x1_ASAP7_75t_R
set scan_inverter_cell  INVx2_ASAP7_75t_R
set scan_core_chains    16
set scan_core_clock     clk
set scan_timer_clock    tick_clk

# ----------------------------------------------------------------------------
# Wire RC
# ----------------------------------------------------------------------------

# Layer values in kilo-ohm and fF per micron, which replace the kit's. The
# capacitance is fitted to sign-off extraction of the 4-bank final.def
# e2d3e9994493 on nets over 20 um, against the global-route estimate of the
# same routes. The kit's resistance is kept, because a fitted one takes up
# where the global routes lay their length rather than the resistance of
# the metal.
set wire_layer_rc {
    M2  4.62311e-02  0.1646
    M3  3.63251e-02  0.1421
    M4  2.03083e-02  0.1671
    M5  1.93005e-02  0.1587
    M6  1.18619e-02  0.1578
    M7  1.25311e-02  0.1525
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Above the core utilization on purpose. At 0.62 the placer spread every
# unit over the whole core, and 1.7% of the die came out above what the
# detailed router can fill, against 0.5% at 0.70.
set place_density       0.70
set place_setup_margin  45

# Ties hold the unused set or reset pin of the flops with an asynchronous
# reset (1,278 of 1,365 loads), which stand in groups by register. One tie
# serves the loads of a 10 um square, up to 16 of them.
set tie_share_distance  10
set tie_share_fanout    16

# No unit gets a region, because each region tried cost timing, repair
# cells or power against the placer's own arrangement (run units-01).
set unit_regions        {}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# About 1% of the placed cells, in sets no more than about 30 um from any
# point of the bands and channels. The kit has no multiplexer cell, so
# AO22 with a spare inverter on its select serves as one.
set spare_prefix        spare
set spare_reach         30
set spare_band_sets     5
set spare_channel_sets  3
set spare_row_cells     12
set spare_tie_fanout    21
set spare_mix {
    INVx2_ASAP7_75t_R       8
    BUFx4_ASAP7_75t_R       2
    NAND2x1_ASAP7_75t_R     4
    NOR2x1_ASAP7_75t_R      4
    AOI21x1_ASAP7_75t_R     2
    OAI21x1_ASAP7_75t_R     2
    AOI22x1_ASAP7_75t_R     2
    OAI22x1_ASAP7_75t_R     2
    AO22x1_ASAP7_75t_R      2
    SDFHx1_ASAP7_75t_R      4
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The settings above are the landscape outline's. Another outline's file
# replaces those that differ (OUTLINE, a build setting).
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ni {"" landscape}} {
    source [file join [file dirname [info script]] $::env(OUTLINE).tcl]
}
