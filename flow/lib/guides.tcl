# ============================================================================
# guides.tcl : route guides and DEF of a saved stage
# ============================================================================

read_db $::env(FLOW_INPUT)
write_guides $::env(GUIDES_OUT)
write_def $::env(GUIDES_DEF)
