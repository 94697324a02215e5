# Power of the two-lane level while its 8x stream is measured: the workload run, counted inside its stream
# alone. Only the power and IR checks run from this file (make LEVEL=wsc_top_l2 power_measure). The window
# lies 200 ns inside the first and last word of the stream at the core period of 6.45 ns, and
# scripts/measure_window.py checks it against an RTL run at that period before each run.
include = "signoff/wsc_top_l2.toml"
name = "wsc_top_l2-measure"

[power]
workload = "+cases=tests/cases_l2 +test=workload"
from_ns = 2212
to_ns = 12393
