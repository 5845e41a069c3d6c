# Timing views of clu at one corner

source flow/settings.tcl
source flow/read_corners.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source flow/layer_rc.tcl
set corner $::env(VIEW_CORNER)

# Extract the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
read_spef -corner $corner $::env(VIEW_SPEF)

# Write the block as one Liberty cell of this corner
write_timing_model -corner $corner -library_name $::env(TOP)_$corner $::env(VIEW_LIB)
puts [format "views: %s, inputs without drivers, setup WNS %.1f ps, hold WNS %.1f ps" \
  $corner [sta::worst_slack -max] [sta::worst_slack -min]]
puts "views: written $::env(VIEW_LIB)"
