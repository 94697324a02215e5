# Idle power: the block configured as for the workload and measuring, every clock running, no stream.
# Only the power check runs from this file (make power_idle). The window lies inside the run's IDLE line.
include = "signoff/wsc_top.toml"
name = "wsc_top-idle"

[power]
workload = "+test=idle"
from_ns = 5000
to_ns = 25000
