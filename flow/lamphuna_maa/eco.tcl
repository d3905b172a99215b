# ============================================================================
# eco.tcl : lamphuna_maa repair on the routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Extraction put a few nets up to 90 ps over the 320 ps slew limit of the
# slow corner, where the global-route estimate had met it. A margin keeps the
# repaired nets clear of the limit at sign-off's own extraction.
set eco_slew_margin     10
set eco_cap_margin      10

# ----------------------------------------------------------------------------
# Leakage recovery
# ----------------------------------------------------------------------------

# Sign-off read setup about 5 ps better than the routed stage on release
# 1.0, so recovery keeps 12 ps in hand, and sign-off keeps the 10 ps that a
# later metal-only change needs.
set eco_setup_margin    12

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Sign-off read hold within 1 ps of the routed stage in its first whole run,
# so a margin below the stages' own is enough for the few ends that the
# repair makes faster.
set eco_hold_margin     5
set eco_hold_rounds     3
