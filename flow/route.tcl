# Detailed route of clu

source flow/settings.tcl
source flow/read_corners.tcl
source flow/layout_checks.tcl

read_db $::env(GRT_DB)
read_guides $::env(GRT_GUIDES)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source flow/layer_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set report_dir $::env(ROUTE_REPORT_DIR)
file mkdir $report_dir

# Route on the tracks from M2 to M7
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/route_drc.rpt -verbose 1

# Count the violations that the router left
set drc_file [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
set violation_file [open $report_dir/violations.rpt w]
puts $violation_file "router_violations $violations"
close $violation_file
puts "route: $violations router violations left"

# Check the antenna rules on the routed wires
set antenna_faults [check_antennas -report_file $report_dir/antennas.rpt]
if {$antenna_faults > 0} {
  error "route: $antenna_faults nets break the antenna rules, see $report_dir/antennas.rpt"
}
puts "route: no net breaks the antenna rules"

# Fill the rows
filler_placement $filler_masters
global_connect
check_placement -verbose

check_macros $block
check_supplies $block

# Write the database before extraction, which drops the router's patches
write_db $::env(ROUTE_DB)
write_def $::env(ROUTE_DEF)
puts "route: written $::env(ROUTE_DB)"
