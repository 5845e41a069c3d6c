# Global route of clu

source flow/settings.tcl
source flow/read_corners.tcl
source flow/layout_checks.tcl

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source flow/layer_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use *_ASAP7_75t_SL
set_dont_use $repair_dont_use
unset_dont_use $hold_cells

set block [ord::get_db_block]
set report_dir $::env(GRT_REPORT_DIR)
file mkdir $report_dir

# Route on the grid of gcells
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
puts [format "global_route: before repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Repair on the routed estimates and route the changed nets again
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::env(PNR_HOLD_ARGS)

# Repair the limits and then hold once more
# Hold cells can drive long wires past their slew limit, and the sizing that mends them takes hold slack.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin {*}$::env(PNR_HOLD_ARGS)

# Repair the limits of the last hold cells
# Two hold buffers of that last pass drove 0.325 ns against the 0.32 ns limit after extraction.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
check_placement -verbose

# Report the timing on the routed estimates
estimate_parasitics -global_routing
source flow/clock_report.tcl
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/hold_paths.rpt
puts [format "global_route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Check the antenna rules on the routed estimates
# The ASAP7 technology LEF states no antenna rules, so no repair step follows and any fault stops the stage.
set antenna_faults [check_antennas -report_file $report_dir/antennas.rpt]
if {$antenna_faults > 0} {
  error "global_route: $antenna_faults nets break the antenna rules, see $report_dir/antennas.rpt"
}
puts "global_route: no net breaks the antenna rules"

check_macros $block
check_supplies $block

write_db $::env(GRT_DB)
write_def $::env(GRT_DEF)
write_guides $::env(GRT_GUIDES)
puts "global_route: written $::env(GRT_DB)"
