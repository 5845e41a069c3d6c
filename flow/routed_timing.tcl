# Timing of a routed stage

source flow/settings.tcl
source flow/read_corners.tcl

read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/layer_rc.tcl
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Extract the routed wires and give the result to each corner
# The kit has one set of extraction rules, so one SPEF serves the slow and the fast corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/extracted.spef
foreach corner {slow fast} {
  read_spef -corner $corner $report_dir/extracted.spef
}

# Report the worst paths and the limits
report_checks -path_delay max -group_path_count 30 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 30 -sort_by_slack -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end > $report_dir/endpoints.rpt
source flow/clock_report.tcl

# Write the figures of each corner
set summary [open $report_dir/summary.rpt w]
foreach corner {slow fast} {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [sta::worst_slack -max -corner $corner]]
  puts $summary [format "setup_tns_%s_ps %.1f" $corner [sta::total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [sta::worst_slack -min -corner $corner]]
  puts $summary [format "hold_tns_%s_ps %.1f" $corner [sta::total_negative_slack -min -corner $corner]]
}
puts $summary [format "setup_violations %d" [sta::endpoint_violation_count max]]
puts $summary [format "hold_violations %d" [sta::endpoint_violation_count min]]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary
puts "routed_timing: figures in $report_dir/summary.rpt"
