# ============================================================================
# chn.toml  Sign-off configuration of the chn block
# ============================================================================

include = "signoff/chn.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/chn_top.v"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
