# Idle power of the two-lane level: the block configured as for the workload and measuring, every clock
# running, no stream. Only the power check runs from this file (make LEVEL=wsc_top_l2 power_idle).
# At the core period of 6.45 ns measuring is high from 1,984 to 27,816 ns of the run, and the window
# lies inside it.
include = "signoff/wsc_top_l2.toml"
name = "wsc_top_l2-idle"

[power]
workload = "+cases=tests/cases_l2 +test=idle"
from_ns = 5000
to_ns = 25000
