# ============================================================================
# lamphuna_maa_compact.toml : sign-off configuration of lamphuna_maa, compact outline (the next revision's smaller slot)
# ============================================================================

include = ["signoff/lamphuna_maa.limits.toml", "signoff/lamphuna_maa.common.toml"]
design = "design.json"

[files]
synth = "build/synth/lamphuna_maa.v"
def = "build/compact/flow/final.def"
gds = "build/compact/flow/final.gds"

# ----------------------------------------------------------------------------
# Goals of the compact outline
# ----------------------------------------------------------------------------

# The next revision's slot, 205.20 x 138.24 um, beside the specification's
# own goal of 32,600 um2

[[goal]]
figure = "die_area_um2"
max = 28400

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed LEF abstract and Liberty views (make views-commit OUTLINE=compact) must
# equal those that make views has just built from the routed block.

[[rebuilt]]
committed = "views/lamphuna_maa_compact.lef"
built = "build/compact/handoff/lamphuna_maa_compact.lef"

[[rebuilt]]
committed = "views/lamphuna_maa_compact_ss.lib"
built = "build/compact/handoff/lamphuna_maa_compact_ss.lib"

[[rebuilt]]
committed = "views/lamphuna_maa_compact_tt.lib"
built = "build/compact/handoff/lamphuna_maa_compact_tt.lib"

[[rebuilt]]
committed = "views/lamphuna_maa_compact_ff.lib"
built = "build/compact/handoff/lamphuna_maa_compact_ff.lib"
