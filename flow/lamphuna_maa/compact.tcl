# ============================================================================
# compact.tcl : lamphuna_maa settings of the compact outline
# ============================================================================

# The next switch revision's slot is 205.20 um wide and 138.24 um tall.
# These settings replace the landscape outline's in setup.tcl; the rest
# stand.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 3,720 sites by 496 rows within the same 2.16 um margin (die 205.20 x
# 138.24 um, 28,367 um2). The slot sets the outline, so the starting
# utilization follows from it.
set core_size           {200.880 133.920}
set core_utilization    0.715
set die_area_goal       28400
set south_band_share    0.55

# At 50.22 um a bank leaves 16.78 um between two context data macros that
# face each other, whose row pieces are too short to tap. The sets of a
# bank are staggered instead: set 0 stacks pending, NACK and context data
# from south to north, set 1 context data, NACK and pending, so that a
# context data macro always faces a bitmap.
set set_stacks          {{pending nack context} {context nack pending}}

# A context data macro keeps this gap to the NACK macro on it. Abutted, its
# highest pins lay 48 nm from the NACK macro's obstruction, and the router
# left a spacing fault and a short at each of the four (run compact-01).
set stack_gaps          {context 0.288}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The pins keep the landscape abstract's edges and its order within each
# edge, each run moved with what it serves, as for the portrait.
unset -nocomplain pin_boundary
set pin_source            views/lamphuna_maa.lef
set pin_source_core       {214.272 144.720}
set pin_source_field      {32.916 121.728}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The top straps re-pitched to a whole number across the core, each strap
# half a pitch from the core edges: nine M7 and eighteen M9 straps across
# 200.88 um, twelve M8 straps up 133.92 um. The M5 and M6 pitches already
# divide the core.
set pdn_top_straps      {M7 {22.32 11.16} M8 {11.16 5.58} M9 {11.16 5.58}}

# ----------------------------------------------------------------------------
# Repair on the routed layout
# ----------------------------------------------------------------------------

# The electrical repair after the threshold recovery put a buffer on the
# core reset's net to bank 0's coalescer and downsized its driver, which
# took a recovery path from +98 to -11.8 ps (run compact-02).
set eco_setup_repair    12

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Five sets in each band and three up each channel keep every point of the
# bands and channels within 25 um of a set.
set spare_reach         25
