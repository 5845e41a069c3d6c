# clu layout constraints

# scan_en and test_mode stay free, so the flow times shift and capture paths at the function
# clock and repairs their hold.
set clk_period 1111
source constraints/clu_common.sdc

# test_mode is a static strap in the flow too, so it is bounded like an asynchronous input
# in place of an input delay, and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
