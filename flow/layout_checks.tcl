# Layout checks

# Fail on a macro that overlaps another, leaves the core or misses the grids
proc check_macros {block} {
  set dbu [$block getDbUnitsPerMicron]
  set tech [[$block getDataBase] getTech]
  set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend faults "$name is off the placement grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults] > 0} {
    error "check_macros: [join $faults {; }]"
  }
  puts "check_macros: [llength $boxes] macros legal"
}

# Fail on a supply pin without a net, and on a grid with opens
proc check_supplies {block} {
  set open_pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open_pins] > 0} {
    error "check_supplies: [llength $open_pins] supply pins unconnected, such as [lrange $open_pins 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "check_supplies: every supply pin connected, grids checked"
}

# Fail on an unconstrained endpoint
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {[string trim $text] ne ""} {
    error "check_constraints: see $report\n$text"
  }
  puts "check_constraints: every endpoint constrained"
}
