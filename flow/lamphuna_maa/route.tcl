# ============================================================================
# route.tcl : lamphuna_maa routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Share of each layer's capacity held back for the detailed router, on the
# vertical layers alone. On the 8-bank layout the north band was short of
# horizontal tracks over the reply queue and under the M7 straps, where a
# reserve on any horizontal layer was overrun by a track.
set route_adjustments   {M2 0.00 M3 0.20 M4 0.00 M5 0.10 M6 0.00 M7 0.10}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set route_setup_margin  10
