include = "signoff/wsc_top.limits.toml"
name = "wsc_top-full_drc"
design = "design.json"
patience = 4

[files]
synth = "build/wsc_top/synth/wsc_top.v"
def = "build/wsc_top/final.def"
gds = "build/wsc_top/final.gds"

# DECKS
# The kit's main and extra rules on the routed layout. Run with --only drc; the main configuration
# leaves the extra rules out because they run on one core.
[decks]
extra_rules = true

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
