# SCHEDULED MACRO OFFSETS
# Ideal clocks only: the tree builder sets these offsets later, so placement
# repair sees the macro paths as they will be timed behind the tree.
set_clock_latency -0.35 [get_pins {g_lane*u_macro/A_CLK g_lane*u_macro/B_CLK}]
set_clock_latency -0.7 [get_pins {g_table*u_macro/A_CLK}]
set_clock_latency -0.6 [get_pins {g_table*u_macro/B_CLK}]
