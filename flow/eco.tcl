# Timing ECO on the routed block

source flow/settings.tcl
source flow/read_corners.tcl
source flow/layout_checks.tcl

read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source flow/layer_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_dont_use *_ASAP7_75t_SL
set_dont_use $repair_dont_use
unset_dont_use $hold_cells

set block [ord::get_db_block]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

proc extract_routed {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc timing_line {label} {
  return [format "%s setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, %d endpoints" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
    [sta::worst_slack -min] [sta::endpoint_violation_count min]]
}

# Time the routed wires at both corners
extract_routed $report_dir/before.spef
report_check_types -max_slew -max_capacitance -violators > $report_dir/limits_before.rpt
set before_line [timing_line "eco: before,"]
puts $before_line
set misses [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
set limit_file [open $report_dir/limits_before.rpt]
set limit_misses [regexp -all -line {VIOLATED} [read $limit_file]]
close $limit_file

# Leave a clean block as it is
if {$misses == 0 && $limit_misses == 0} {
  puts "eco: no setup, hold, slew or capacitance miss, the database is written unchanged"
  set summary [open $report_dir/summary.rpt w]
  puts $summary $before_line
  puts $summary "eco: unchanged"
  close $summary
  write_db $::env(ECO_DB)
  exit
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/setup_before.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/hold_before.rpt

# Record every cell but the fillers, its master and its place
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Mend the misses with the routed parasitics
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$::env(PNR_HOLD_ARGS)
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Find the new, resized and removed cells
set changed_insts {}
set unchanged_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed_insts $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  } else {
    lappend unchanged_insts $inst
  }
}
set removed 0
dict for {name entry} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts [format "eco: %d cells new or resized, %d removed" [llength $changed_insts] $removed]

# Legalize only the new and resized cells
# Locking the rest keeps the routed cells where their wires end.
foreach inst $unchanged_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $unchanged_insts {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Take up the wires of every net that touches a changed cell
set touched_nets [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts [format "eco: %d nets to route again" [dict size $touched_nets]]

# Route the touched nets
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/eco_drc.rpt -verbose 1
set drc_file [open $report_dir/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
puts "eco: $violations router violations left"
if {$violations > 0} {
  error "eco: the router left $violations violations, see $report_dir/eco_drc.rpt"
}
set antenna_faults [check_antennas -report_file $report_dir/antennas.rpt]
if {$antenna_faults > 0} {
  error "eco: $antenna_faults nets break the antenna rules, see $report_dir/antennas.rpt"
}

# Fill the rows again
filler_placement $filler_masters
global_connect
check_placement -verbose
check_macros $block
check_supplies $block

# Time the result on fresh parasitics
extract_routed $report_dir/after.spef
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/setup_after.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/hold_after.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/limits_after.rpt
set after_line [timing_line "eco: after,"]
puts $after_line
set summary [open $report_dir/summary.rpt w]
puts $summary $before_line
puts $summary $after_line
puts $summary [format "eco: %d cells new or resized, %d removed, %d nets routed again" \
  [llength $changed_insts] $removed [dict size $touched_nets]]
close $summary

write_db $::env(ECO_DB)
puts "eco: written $::env(ECO_DB)"
