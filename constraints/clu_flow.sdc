# clu layout constraints

# scan_en stays free, so the flow times shift and capture paths at the function clock and
# repairs their hold.
set clk_period 1111
source constraints/clu_common.sdc

# Hold test_mode at 0, because it only bypasses the reset synchronizers and a bound on it
# reached the APB outputs through the bypass, which no mode times. Shift mode keeps it at 1.
set_case_analysis 0 [get_ports test_mode]
