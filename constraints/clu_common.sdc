# clu constraints shared by every mode

# Units of the ASAP7 libraries
set_cmd_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The cell-store and FIFO macros have only a typical view, so they take 10% each way.
set typical_only [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Loads at the die edge
set_load 18 [get_ports {rx* cl_*}]

# Loads of the abutted neighbours
set_load 4 [get_ports halo_*]

# Loads on the south edge
set_load 10 [get_ports {clk pclk rst_n presetn sector_id* apb_* scan_* test_mode}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Streams
set_input_delay {*}$core_clock -max 600 [get_ports rx*]
set_input_delay {*}$core_clock -min 0 [get_ports rx*]

# Clusters
set_output_delay {*}$core_clock -max 450 [get_ports cl_*]
set_output_delay {*}$core_clock -min 0 [get_ports cl_*]

# The halo leaves 1111 - 30 - 270 - 330 = 481 ps of each cycle to the wire between two
# sectors, so that the link from sector 5 round to sector 0 (about 1,050 um) closes in one
# cycle. This block keeps 270 ps from the mean clock arrival to its transmit pins and 330 ps
# from its receive pins, since the receive side also carries the hold delay that the 0 ps
# minimum input delay needs at the fast corner. Both stay within the 390 ps that the
# neighbour assumes.
set_input_delay {*}$core_clock -max 751 [get_ports halo_*_rx_*]
set_input_delay {*}$core_clock -min 0 [get_ports halo_*_rx_*]
set_output_delay {*}$core_clock -max 811 [get_ports halo_*_tx_*]
set_output_delay {*}$core_clock -min 0 [get_ports halo_*_tx_*]

# Scan ports take 40% of their clock's period each way, the share that APB has, until the
# tester's own timing is known. Chains 0 to 14 shift on clk and chain 15 on pclk.
set scan_budget [expr {0.4 * $clk_period}]
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]

# sector_id is tied at chip level and holds still while clk runs. It takes a tenth of the
# function period outside in both modes, so that its paths keep a bound without taking time
# from the arbitration, and its read into the pclk ID register stays within the clk-to-pclk bound.
set_input_delay {*}$core_clock -max 111 [get_ports sector_id*]
set_input_delay {*}$core_clock -min 0 [get_ports sector_id*]

# APB
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Every path between clk and pclk ends on a synchronizer's first stage, on data that a
# handshake holds still, or on the APB read of the sector_id straps, which hold still while
# clk runs. The counter snapshot also holds still across a core reset, because the core takes
# no new one until the APB side has seen the reset and dropped its request. Each path is
# bounded by one clk period and has no hold check. In each mode, clk to pclk takes 36
# endpoints: the acknowledge, ready and reset-report synchronizers, and the 32 APB read-data
# flops that read the held counter snapshot and sector_id. pclk to clk takes 78: the request
# and report-return synchronizers and the 75 held configuration, clear and counter-select
# captures.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The resets are asserted asynchronously, so they have no input delay. Each is bounded by one
# period of its own clock and has no hold check. In function each reaches only its two-stage
# reset synchronizer and the input of its test-mode bypass (3 endpoints each). In shift,
# test_mode bypasses the synchronizers, so rst_n reaches the reset logic of 1,677 clk
# registers and presetn that of 89 pclk endpoints. The tester holds both resets inactive for
# the whole of a shift, so those paths carry no event either.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
