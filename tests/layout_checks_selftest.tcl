# Bad-input test of the layout checks

source flow/settings.tcl
source flow/read_libraries.tcl
source flow/layout_checks.tcl

read_db $::env(PLACE_DB)
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set report_dir $::env(SELFTEST_DIR)
file mkdir $report_dir
set misses 0

proc expect_failure {name script} {
  global misses
  if {[catch {uplevel #0 $script} message]} {
    puts "pass  $name: [lindex [split $message "\n"] 0]"
  } else {
    puts "MISS  $name: the check passed"
    incr misses
  }
}

# Run the checks on the design as built
puts "selftest: layout checks on the design as built"
check_macros $block
check_supplies $block
check_constraints $report_dir/clean_constraints.rpt

# Move one macro onto another
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set mover [lindex $macros 0]
$mover setPlacementStatus PLACED
lassign [$mover getLocation] x y
lassign [[lindex $macros 1] getLocation] other_x other_y
$mover setLocation $other_x $other_y
expect_failure "overlapping macros" {check_macros $block}
$mover setLocation [expr {$x + 1}] $y
expect_failure "macro off the placement grid" {check_macros $block}
$mover setLocation $x $y
$mover setPlacementStatus FIRM

# Take the supply off one cell
set cell [lindex [$block getInsts] end]
set supply [$cell findITerm VDD]
set supply_net [$supply getNet]
$supply disconnect
expect_failure "unconnected supply pin" {check_supplies $block}
$supply connect $supply_net

# Drop the output delay of one port
unset_output_delay -clock clk [get_ports cl_valid]
expect_failure "unconstrained endpoint" {check_constraints $report_dir/bad_constraints.rpt}

puts "selftest: $misses misses"
if {$misses > 0} {
  exit 1
}
