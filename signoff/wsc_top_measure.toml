# Power while a 16x stream is measured: the workload run, counted inside its stream alone.
# Only the power and IR checks run from this file (make power_measure). The window lies 200 ns inside the
# first and last word of the stream at the core period of 5.882 ns. It moves with the core period, so
# scripts/measure_window.py checks it against an RTL run at design.json's period before each run.
include = "signoff/wsc_top.toml"
name = "wsc_top-measure"

[power]
workload = "+test=workload"
from_ns = 2038
to_ns = 12227
