# Winnipeg-WSC two-lane derivative, flat block in IHP SG13G2: the specification's limits
# (LANES = 2; every edge measured up to an 8x stream, skips counted above it)
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                    # ceiling: twice about 32,000, the four-lane design's 48,994 scaled as 68,000 to 105,000

[limits]
ir_drop_pct = 3                  # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# CLOCKS
# setup uncertainty 3% of each period, hold 50 ps

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.45                 # 155 MHz
uncertainty_ns = [0.05, 0.194]

[[timing.clock]]
name = "rd_clk"
modes = ["func"]
period_ns = 7.57                 # 132 MHz, the fastest read clock
uncertainty_ns = [0.05, 0.228]

[[timing.clock]]
name = "wr_clk"
modes = ["func"]
period_ns = 7.57                 # 132 MHz, the fastest write clock
uncertainty_ns = [0.05, 0.228]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 20.0                 # 50 MHz, scan shift only
uncertainty_ns = [0.05, 0.6]

# PORTS

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rc_*"                    # west edge, read channel
modes = ["func"]
input_ns = [3.0, 3.0]

[[timing.port]]
name = "wpg_*"                   # notch edges, write pulse generator
modes = ["func"]
input_ns = [2.7, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "pkt_*"                   # south edge, configuration and readout packets
modes = ["func"]
input_ns = [3.5, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "pwr_*"                   # south edge, power step
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# GOALS

[[goal]]
figure = "bench_measured_edges_per_us"   # 8x stream, four edges a word, from the workload run
min = 264

[[goal]]
figure = "bench_skipped_edges"           # none skipped at 8x
max = 0

[[goal]]
figure = "die_area_um2"          # bounding box of the L fixed before closure, 3338.40 x 695.52 um at 62%
max = 2321924
