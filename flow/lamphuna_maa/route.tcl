# ============================================================================
# route.tcl : lamphuna_maa routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Share of each layer's capacity held back for the detailed router, on the
# vertical layers and the lowest horizontal one alone. Over the reply queue
# and under the M7 straps the north band is left with a few M6 tracks, which
# the reply and re-replication buses fill, so M4 and M6 keep none.
set route_adjustments   {M2 0.10 M3 0.20 M4 0.00 M5 0.10 M6 0.00 M7 0.10}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set route_setup_margin  5
