include = "signoff/wsc_top.limits.toml"
name = "wsc_top-density"
design = "design.json"
patience = 4

[files]
synth = "build/wsc_top/synth/wsc_top.v"
def = "build/wsc_top/final.def"
gds = "build/wsc_top/final.gds"

# DECKS
# The kit's main and density rules on the routed layout, run with --only drc. The extra rules stay
# with wsc_top_full_drc.toml. The density deck runs on one core, about 20 minutes at this size.
[decks]
density = true
extra_rules = false

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
