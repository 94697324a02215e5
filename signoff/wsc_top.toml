include = "signoff/wsc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/wsc_top/synth/wsc_top.v"
def = "build/wsc_top/final.def"
gds = "build/wsc_top/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# DECKS
# The kit's extra rules run on one core and take over an hour at this size, as at a release.
[decks]
extra_rules = false

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops and the sixteen chains are added by the layout flow after the floorplan"

# PORTS IN SHIFT
# The functional ports keep their budgets in scan shift, counted from scan_clk.

[[timing.port]]
name = "rc_*"
modes = ["shift"]
input_ns = [3.0, 3.0]

[[timing.port]]
name = "wpg_*"
modes = ["shift"]
input_ns = [2.7, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "pkt_*"
modes = ["shift"]
input_ns = [3.5, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "pwr_*"
modes = ["shift"]
output_ns = [0.0, 3.2]
