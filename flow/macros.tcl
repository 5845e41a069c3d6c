# Macro placement

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set scale [expr {($core_x1 - $core_x0) / $plan_width}]

proc snap_to_rows {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Find the macros by master and instance name
set fifos {}
set banks {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name eq $fifo_master && [regexp "^$fifo_pattern" $name -> stream]} {
    lappend fifos [list $stream $inst]
  } elseif {$master_name eq $store_master && [regexp "^$store_pattern" $name -> bank event half]} {
    lappend banks [list $bank [expr {2 * $event + $half}] $inst]
  } elseif {[[$inst getMaster] isBlock]} {
    error "macros: $name ($master_name) has no place in the floorplan"
  }
}
if {[llength $fifos] != 4 || [llength $banks] != 16} {
  error "macros: found [llength $fifos] FIFOs and [llength $banks] cell-store macros, expected 4 and 16"
}

# Put macro origins only on rows where the M4 pins meet the M4 tracks, or the router finds no way in
set macro_grid [expr {$macro_row_step * $row_height}]
set macro_origin [expr {$core_y0 + $macro_row_phase * $row_height}]

# Place the FIFO column flush with the west edge, stream 0 northmost
set slot_height [expr {($core_y1 - $core_y0) / 4.0}]
foreach entry $fifos {
  lassign $entry stream inst
  lassign [macro_size $inst] width height
  set y [expr {$core_y1 - ($stream + 0.5) * $slot_height - $height / 2.0}]
  set y [snap_to_rows $y $macro_origin $macro_grid]
  place_macro -macro_name [$inst getName] -location [list $core_x0 $y] -orientation $macro_orient -exact
}

# Place the cell store as one column per bank, centred north-south
lassign [macro_size [lindex $banks 0 2]] store_width store_height
set column_pitch [expr {max(($store_east - $store_west) * $scale / 4.0, $store_width + $store_channel)}]
set column_pitch [expr {ceil($column_pitch / $site_width) * $site_width}]
set store_span [expr {3 * $column_pitch + $store_width + $store_channel}]

# Shift the columns west where the channels do not scale down with the outline, to keep the east zone
set store_x0 [expr {min($core_x0 + $store_west * $scale, $core_x1 - $east_zone * $scale - $store_span)}]
set store_x0 [expr {$core_x0 + floor(($store_x0 - $core_x0) / $site_width) * $site_width}]
set store_x1 [expr {$store_x0 + $store_span}]
set fifo_x1 [expr {$core_x0 + [lindex [macro_size [lindex $fifos 0 1]] 0]}]
if {$store_x0 - $fifo_x1 < 0.9 * $binner_band * $scale} {
  error [format "macros: the binner band is %.1f um wide, planned %.1f um" [expr {$store_x0 - $fifo_x1}] [expr {$binner_band * $scale}]]
}
# Leave one step of the macro grid between the macros of a column, since the pins at the top
# of one macro cannot be reached beside the obstruction of the next one
set column_top [expr {($core_y0 + $core_y1) / 2.0 + 2.0 * $store_height + 1.5 * $macro_grid}]
set column_top [snap_to_rows $column_top $macro_origin $macro_grid]
foreach entry $banks {
  lassign $entry bank slot inst
  set x [expr {$store_x0 + $bank * $column_pitch}]
  set y [expr {$column_top - ($slot + 1) * $store_height - $slot * $macro_grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orient -exact
}
puts [format "macros: cell store from x = %.2f to %.2f um, column pitch %.2f um" $store_x0 $store_x1 $column_pitch]

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
