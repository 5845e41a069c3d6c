# Placement of clu

source flow/settings.tcl
source flow/read_libraries.tcl
source flow/layout_checks.tcl

read_db $::env(FLOORPLAN_DB)
read_sdc $::env(LAYOUT_SDC)
source flow/layer_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

set db [ord::get_db]
set block [ord::get_db_block]

# Place once to order the scan chains
global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl

# Place the stitched netlist and repair slew, load and fan-out
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design

# Add the spare cell groups, for legalization with the rest
source flow/spares.tcl
global_connect
detailed_placement
check_placement -verbose

check_macros $block
check_supplies $block

write_db $::env(PLACE_DB)
write_def $::env(PLACED_DEF)
write_verilog -remove_cells $tap_master $::env(PLACED_NETLIST)
puts "place: written $::env(PLACE_DB)"
