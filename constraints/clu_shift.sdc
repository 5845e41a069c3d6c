# clu scan shift mode

# Shift mode holds scan_en and test_mode high, as the tester does while it shifts the chains
# with the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Core clock at 100 MHz
set clk_period 10000
source constraints/clu_common.sdc
