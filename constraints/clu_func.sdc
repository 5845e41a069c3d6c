# clu function mode

# scan_en and test_mode are held low by the chip whenever the trigger runs, so function
# mode times neither the scan shift nor the reset synchronizer bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Core clock at 900 MHz
set clk_period 1111
source constraints/clu_common.sdc
