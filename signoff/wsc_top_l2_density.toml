include = "signoff/wsc_top_l2.limits.toml"
name = "wsc_top_l2-density"
design = "designs/wsc_top_l2.json"
patience = 4

[files]
synth = "build/wsc_top_l2/synth/wsc_top_l2.v"
def = "build/wsc_top_l2/final.def"
gds = "build/wsc_top_l2/final.gds"

# DECKS
# The kit's main and density rules on the routed layout, run with --only drc. The extra rules stay
# with wsc_top_full_drc.toml. The density deck runs on one core, about 20 minutes for the four-lane block.
[decks]
density = true
extra_rules = false

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
