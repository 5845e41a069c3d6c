# Final layout of clu

source flow/settings.tcl
source flow/read_corners.tcl
source flow/layout_checks.tcl

read_db $::env(FINAL_SOURCE_DB)
set block [ord::get_db_block]

check_placement -verbose
check_macros $block
check_supplies $block

# Write the layout for sign-off and the abstract for the chip level
write_db $::env(FINAL_DB)
write_def $::env(FINAL_DEF)
write_abstract_lef -bloat_occupied_layers $::env(FINAL_LEF)

# Write the netlist without the cells that carry no logic
set physical_cells [list $tap_master {*}$filler_masters]
write_verilog -remove_cells $physical_cells $::env(FINAL_NETLIST)
puts "final: written $::env(FINAL_DEF)"
