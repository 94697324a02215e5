include = "signoff/wsc_top_l2.limits.toml"
design = "designs/wsc_top_l2.json"
patience = 4

[files]
synth = "build/wsc_top_l2/synth/wsc_top_l2.v"
def = "build/wsc_top_l2/final.def"
gds = "build/wsc_top_l2/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/wsc_top_l2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# DECKS
# The kit's extra rules run on one core and take over an hour at this size, so they run apart, on the
# same layout, from wsc_top_full_drc.toml (make signoff_full_drc).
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

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "input FIFO pointers, Gray-coded so that one bit changes per word, each into a two-flop synchronizer of the other side; the read pointer's jump in the read-channel reset comes while the write side takes no word (Winnipeg-WSC plan, section Reset fixes)"

[[crossing]]
scheme = "synchroniser"
from = ["u_update.request", "u_table_port.table_select"]
reason = "table swap request and acknowledgement, two-phase levels, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.mem"]
to = ["u_fifo.rd_word"]
reason = "FIFO words, read only once the synchronized write pointer shows them written, and held until then"

[[crossing]]
scheme = "synchroniser"
from = ["rd_rst_n"]
to = ["u_front_core_reset_sync.stage1"]
modes = ["func"]
reason = "the read-channel reset, taken as data by a two-flop synchronizer on core_clk, so that the core side of the front end enters and leaves it on core_clk edges (review V7)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rd_rst_n", "wr_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a reset synchronizer in each domain they reach; on rd_clk the FIFO's input register also samples the read-channel reset's synchronizer as data, one register whose valid bit alone drives the write pointer and the word's clock gate, with one rd_clk period to resolve (review W5); the table handshake's register pairs, kept through a reset of one domain, load only on registers that this reset does not clear, of which one in each domain (the table port's gap_ready on wr_clk, the packet unit's swap strobe on core_clk) samples logic that it clears, with one period to resolve"

# BASE LAYERS OF RELEASE 1.8
# Release 1.8 rebuilds the layout from the RTL with the table handshake's load enables mended (Winnipeg-WSC
# plan, section Swap and table handshake) and keeps release 1.7's outline, pins, pin order and ports. The
# start is release 1.7's routed layout, rebuilt from its commit (make LEVEL=wsc_top_l2 frozen_base), as the DEF written with its
# final database.
[frozen]
start = "build/release-1.7/build/wsc_top_l2/final.def"
keep = ["pins", "pin_order", "ports", "outline"]
reason = "release 1.8 rebuilds the cells and the wiring from a changed RTL; the block's boundary is release 1.7's"

# OUTLINE
# The goal die_area_um2 at most 2,321,924 um2, the L fixed from the level's first synthesis at 62%
# utilization (Winnipeg-WSC floorplan, section Two-lane outline), comes from the level's limits.

# RELEASE 1.7
# No worse than release 1.6 (run S13): setup +0.374 ns at 6.45 ns, 24.69 mW at the workload.
[[goal]]
figure = "setup_slack_ns"
min = 0.374

[[goal]]
figure = "power_mw"
max = 24.69
