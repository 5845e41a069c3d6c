# Spare cells

set spare_dbu [$block getDbUnitsPerMicron]

# Centre of a cell in um
proc spare_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Clock port behind a register, through clock gates, buffers and inverters
proc spare_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Gather the registers, their clock and whether their unit is one where fixes are most likely
set spare_registers {}
set spare_unit_sums [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set clock [spare_clock_port $inst]
  if {$clock ni {clk pclk}} {
    error "spares: $name is clocked from no clock port"
  }
  lassign [spare_centre $inst] x y
  set unit [lindex [split $name .] 0]
  set focus 0
  foreach pattern $spare_focus_units {
    if {[string match $pattern $unit] && $unit ne $name} {
      set focus 1
    }
  }
  lappend spare_registers [list $name $x $y $clock $focus]
  if {$focus} {
    if {[dict exists $spare_unit_sums $unit]} {
      lassign [dict get $spare_unit_sums $unit] sum_x sum_y count
    } else {
      lassign {0.0 0.0 0} sum_x sum_y count
    }
    dict set spare_unit_sums $unit [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$count + 1}]]
  }
}
puts "spares: [llength $spare_registers] registers, [dict size $spare_unit_sums] units where fixes are most likely"

# Rows of the core, where a group can stand
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [expr {[$box xMin] / double($spare_dbu)}] [expr {[$box yMin] / double($spare_dbu)}] \
    [expr {[$box xMax] / double($spare_dbu)}] [expr {[$box yMax] / double($spare_dbu)}] [$row getOrient]]
}

# Nearest point of a row, kept a group's half width inside its ends
proc spare_snap {x y} {
  global spare_rows spare_row_width
  set best {}
  set best_distance 0
  foreach row $spare_rows {
    lassign $row x_low y_low x_high y_high
    set margin [expr {min($spare_row_width / 2.0, ($x_high - $x_low) / 2.0)}]
    set snap_x [expr {min(max($x, $x_low + $margin), $x_high - $margin)}]
    set snap_y [expr {($y_low + $y_high) / 2.0}]
    set distance [expr {abs($snap_x - $x) + abs($snap_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best [list $snap_x $snap_y]
      set best_distance $distance
    }
  }
  return $best
}

proc spare_register_reach {register} {
  global spare_focus_reach spare_plan_reach
  return [expr {[lindex $register 4] ? $spare_focus_reach : $spare_plan_reach}]
}

proc spare_covers {anchor register} {
  lassign $anchor anchor_x anchor_y
  lassign $register name x y
  return [expr {abs($x - $anchor_x) + abs($y - $anchor_y) <= [spare_register_reach $register]}]
}

# Start with one group at the centre of each unit where fixes are most likely
set spare_anchors {}
foreach unit [lsort [dict keys $spare_unit_sums]] {
  lassign [dict get $spare_unit_sums $unit] sum_x sum_y count
  lappend spare_anchors [spare_snap [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set spare_unit_groups [llength $spare_anchors]

# Add groups from west to east until every register has one within its planning reach
# Each new group stands at the centre of the uncovered registers within reach of the westmost one.
set spare_uncovered {}
foreach register $spare_registers {
  set covered 0
  foreach anchor $spare_anchors {
    if {[spare_covers $anchor $register]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    lappend spare_uncovered $register
  }
}
set spare_uncovered [lsort -real -index 1 $spare_uncovered]
while {[llength $spare_uncovered] > 0} {
  set seed [lindex $spare_uncovered 0]
  lassign $seed seed_name seed_x seed_y
  set reach [spare_register_reach $seed]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach register $spare_uncovered {
    lassign $register name x y
    if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set anchor [spare_snap [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  if {![spare_covers $anchor $seed]} {
    set anchor [spare_snap $seed_x $seed_y]
  }
  if {![spare_covers $anchor $seed]} {
    error "spares: no row point within reach of $seed_name"
  }
  lappend spare_anchors $anchor
  set remaining {}
  foreach register $spare_uncovered {
    if {![spare_covers $anchor $register]} {
      lappend remaining $register
    }
  }
  set spare_uncovered $remaining
}

# Give pclk flops to the nearest group of each pclk register that has none within its reach
set spare_pclk_groups [dict create]
foreach register $spare_registers {
  if {[lindex $register 3] ne "pclk"} {
    continue
  }
  lassign $register name x y
  set served 0
  set nearest -1
  set nearest_distance 0
  set index 0
  foreach anchor $spare_anchors {
    lassign $anchor anchor_x anchor_y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {[dict exists $spare_pclk_groups $index] && [spare_covers $anchor $register]} {
      set served 1
    }
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  if {!$served} {
    dict set spare_pclk_groups $nearest 1
  }
}

# Cells of one group, the tie cell first
proc spare_group_cells {pclk} {
  global spare_gates spare_flop spare_clk_flops spare_pclk_flops spare_tie
  set cells [list [list tie $spare_tie ""]]
  foreach {kind count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${kind}_$index $kind ""]
    }
  }
  for {set index 0} {$index < $spare_clk_flops} {incr index} {
    lappend cells [list ${spare_flop}_clk_$index $spare_flop clk]
  }
  if {$pclk} {
    for {set index 0} {$index < $spare_pclk_flops} {incr index} {
      lappend cells [list ${spare_flop}_pclk_$index $spare_flop pclk]
    }
  }
  return $cells
}

# Row of a point, for the orientation of a new cell
proc spare_row_orient {x y} {
  global spare_rows
  foreach row $spare_rows {
    lassign $row x_low y_low x_high y_high orient
    if {$y >= $y_low && $y < $y_high && $x >= $x_low && $x <= $x_high} {
      return $orient
    }
  }
  return R0
}

# Create each group around its anchor, in short rows, for legalization to spread
set db [ord::get_db]
set spare_cell_count 0
set spare_area 0.0
set spare_group 0
foreach anchor $spare_anchors {
  lassign $anchor anchor_x anchor_y
  set tag [format "%s_g%02d" $spare_prefix $spare_group]
  set low_net [odb::dbNet_create $block ${tag}_low]
  set row_offsets {0 1 -1 2 -2 3 -3 4 -4}
  set row_index 0
  set cursor 0.0
  foreach cell [spare_group_cells [dict exists $spare_pclk_groups $spare_group]] {
    lassign $cell suffix kind clock
    set master [$db findMaster ${kind}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
      error "spares: no master ${kind}_ASAP7_75t_$spare_vt"
    }
    set width [expr {[$master getWidth] / double($spare_dbu)}]
    set height [expr {[$master getHeight] / double($spare_dbu)}]
    if {$cursor + $width > $spare_row_width && $cursor > 0.0} {
      incr row_index
      set cursor 0.0
    }
    set x [expr {$anchor_x - $spare_row_width / 2.0 + $cursor}]
    set y [expr {$anchor_y - $height / 2.0 + [lindex $row_offsets $row_index] * $height}]
    set cursor [expr {$cursor + $width}]

    set inst [odb::dbInst_create $block $master ${tag}_$suffix]
    $inst setOrient [spare_row_orient $x [expr {$y + $height / 2.0}]]
    $inst setLocation [expr {round($x * $spare_dbu)}] [expr {round($y * $spare_dbu)}]
    $inst setPlacementStatus PLACED
    incr spare_cell_count
    set spare_area [expr {$spare_area + $width * $height}]

    # Tie every input low, put flops on their clock and leave every output open
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$suffix eq "tie"} {
        $iterm connect $low_net
      } elseif {[$mterm getName] eq "CLK"} {
        $iterm connect [[$block findBTerm $clock] getNet]
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $low_net
      }
    }

    # Hold gates and ties from repair; the tree builder must be free to drive the flops
    if {$clock eq ""} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  incr spare_group
}
puts [format "spares: %d groups (%d at unit centres, %d with pclk flops), %d cells, %.1f um2" \
  $spare_group $spare_unit_groups [dict size $spare_pclk_groups] $spare_cell_count $spare_area]
