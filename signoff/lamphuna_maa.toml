# ============================================================================
# lamphuna_maa.toml : sign-off configuration of lamphuna_maa, landscape outline (release 1.3, the default build)
# ============================================================================

include = ["signoff/lamphuna_maa.limits.toml", "signoff/lamphuna_maa.common.toml"]
design = "design.json"

[files]
synth = "build/synth/lamphuna_maa.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The committed LEF abstract and Liberty views (make views-commit) must
# equal those that make views has just built from the routed block.

[[rebuilt]]
committed = "views/lamphuna_maa.lef"
built = "build/handoff/lamphuna_maa.lef"

[[rebuilt]]
committed = "views/lamphuna_maa_ss.lib"
built = "build/handoff/lamphuna_maa_ss.lib"

[[rebuilt]]
committed = "views/lamphuna_maa_tt.lib"
built = "build/handoff/lamphuna_maa_tt.lib"

[[rebuilt]]
committed = "views/lamphuna_maa_ff.lib"
built = "build/handoff/lamphuna_maa_ff.lib"
