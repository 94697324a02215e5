# Release 1.3's power while a 16x stream is measured: the workload run, counted inside its stream alone.
# It runs from release 1.3's own checkout, whose configuration the include names, with the power and IR
# checks only. The window lies 200 ns inside the first and last word of the stream at release 1.3's core
# period of 6.45 ns.
include = "signoff/wsc_top.toml"
name = "wsc_top-measure"

[power]
workload = "+test=workload"
from_ns = 2212
to_ns = 12401
