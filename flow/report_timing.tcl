# Timing report of a stage

source flow/settings.tcl
source flow/read_libraries.tcl
source flow/layout_checks.tcl

read_db $::env(REPORT_DB)
read_sdc $::env(FUNC_SDC)
source flow/layer_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

check_constraints $report_dir/constraints.rpt
estimate_parasitics -placement

# Report the worst paths and the limits
report_checks -path_delay max -group_path_count 30 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end > $report_dir/endpoints.rpt

# Write the figures of the stage
set summary [open $report_dir/summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "setup_violations %d" [sta::endpoint_violation_count max]]
set cell_area 0.0
set cells 0
set vt_counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
dict for {vt count} $vt_counts {
  puts $summary "cells_$vt $count"
}
close $summary
report_design_area
puts "report: figures in $report_dir/summary.rpt"
