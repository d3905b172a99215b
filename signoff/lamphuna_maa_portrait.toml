# ============================================================================
# lamphuna_maa_portrait.toml : sign-off configuration of lamphuna_maa, portrait outline (the 16-port derivative)
# ============================================================================

include = ["signoff/lamphuna_maa.limits.toml", "signoff/lamphuna_maa.common.toml"]
design = "design.json"

[files]
synth = "build/synth/lamphuna_maa.v"
def = "build/portrait/flow/final.def"
gds = "build/portrait/flow/final.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed LEF abstract and Liberty views (make views-commit OUTLINE=portrait) must
# equal those that make views has just built from the routed block.

[[rebuilt]]
committed = "views/lamphuna_maa_portrait.lef"
built = "build/portrait/handoff/lamphuna_maa_portrait.lef"

[[rebuilt]]
committed = "views/lamphuna_maa_portrait_ss.lib"
built = "build/portrait/handoff/lamphuna_maa_portrait_ss.lib"

[[rebuilt]]
committed = "views/lamphuna_maa_portrait_tt.lib"
built = "build/portrait/handoff/lamphuna_maa_portrait_tt.lib"

[[rebuilt]]
committed = "views/lamphuna_maa_portrait_ff.lib"
built = "build/portrait/handoff/lamphuna_maa_portrait_ff.lib"
