# Constraints of one mode for the chip level

source flow/settings.tcl
source flow/read_corners.tcl

read_db $::env(FINAL_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(MODE_SDC_OUT)
puts "mode_sdc: written $::env(MODE_SDC_OUT)"
