include = "signoff/wsc_top_l2.limits.toml"
name = "wsc_top_l2-full_drc"
design = "designs/wsc_top_l2.json"
patience = 4

[files]
synth = "build/wsc_top_l2/synth/wsc_top_l2.v"
def = "build/wsc_top_l2/final.def"
gds = "build/wsc_top_l2/final.gds"

# DECKS
# The kit's main and extra rules on the routed layout. Run with --only drc; the main configuration
# leaves the extra rules out because they run on one core.
[decks]
extra_rules = true

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
