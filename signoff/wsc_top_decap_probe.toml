include = "signoff/wsc_top.limits.toml"
name = "wsc_top-decap_probe"
design = "design.json"
patience = 4

# The release layout with decap cells placed as fill after detailed routing, by
# scripts/decap_probe.tcl. Run with --only drc or --only routing.
[files]
synth = "build/wsc_top/synth/wsc_top.v"
def = "build/decap_probe/final.def"
gds = "build/decap_probe/final.gds"

# DECKS
[decks]
extra_rules = false

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
