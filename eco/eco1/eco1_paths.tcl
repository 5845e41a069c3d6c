# Timing of the paths through the cells of ECO 1, one mode at one corner

source flow/settings.tcl
source flow/read_corners.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
set mode $::env(REPORT_MODE)
set corner $::env(VIEW_CORNER)
read_sdc constraints/$::env(TOP)_$mode.sdc
source flow/layer_rc.tcl
read_spef -corner $corner $::env(REPORT_SPEF)
set block [ord::get_db_block]

# Find the cells that the ECO added, fillers aside
set eco_cells {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend eco_cells $inst
  }
}
if {[llength $eco_cells] == 0} {
  error "eco1_paths: the layout has no cell of ECO 1"
}

# Report the worst setup and hold path through each output
set report [open $::env(REPORT_FILE) w]
puts $report [format "%-24s %-18s %6s %-6s %9s %9s  %s" cell master mode corner "setup ps" "hold ps" "worst endpoint"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $eco_cells] {
  set name [$inst getName]
  set slacks {}
  set endpoint ""
  foreach delay {max min} {
    set ends [find_timing_paths -through [get_pins $name/Y] -path_delay $delay]
    if {[llength $ends] == 0} {
      error "eco1_paths: no $delay path through $name/Y in $mode at the $corner corner"
    }
    lappend slacks [get_property [lindex $ends 0] slack]
    if {$delay eq "max"} {
      set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
    }
  }
  set line [format "%-24s %-18s %6s %-6s %9.1f %9.1f  %s" $name [[$inst getMaster] getName] $mode $corner \
    {*}$slacks $endpoint]
  puts $report $line
  puts "eco1_paths: $line"
}
close $report
