# Pin placement

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port matches $patterns"
  }
  return $names
}

# Put each stream beside its FIFO on the west edge
foreach entry $fifos {
  lassign $entry stream inst
  set box [$inst getBBox]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set_io_pin_constraint -pin_names [port_names rx${stream}_*] -region left:$y0-$y1
}

# Put the halo ports above and below the east side of the binner band
set halo_x1 [expr {$fifo_x1 + $binner_band * $scale}]
set halo_x0 [expr {$halo_x1 - $halo_pin_band * $scale}]
set_io_pin_constraint -pin_names [port_names {halo_n_*}] -region top:$halo_x0-$halo_x1
set_io_pin_constraint -pin_names [port_names {halo_s_*}] -region bottom:$halo_x0-$halo_x1

# Put control, test and APB ports on the south edge east of the halo ports
set control_ports [port_names {apb_* scan_* test_mode clk rst_n pclk presetn sector_id*}]
set_io_pin_constraint -pin_names $control_ports -region bottom:$halo_x1-$store_x1

# Put the cluster records on the east edge
set_io_pin_constraint -pin_names [port_names {cl_*}] -region right:*

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Pair the halo pins across the north-south edge
# Each north pin moves to the x of the south pin that the sector above joins to it, so that
# abutted sectors meet pin to pin and no two nets touch at the shared edge.
set halo_pairs {}
foreach {north south} {halo_n_tx halo_s_rx halo_n_rx halo_s_tx} {
  foreach port [port_names ${north}_*] {
    lappend halo_pairs [list $port [string map [list $north $south] $port]]
  }
}
set halo_layer [[ord::get_db_tech] findLayer $pin_ver_layer]
set halo_tracks {}
foreach x [[$block findTrackGrid $halo_layer] getGridX] {
  if {$x >= $halo_x0 * $dbu && $x <= $halo_x1 * $dbu} {
    lappend halo_tracks $x
  }
}
set halo_step [expr {[llength $halo_tracks] / [llength $halo_pairs]}]
if {$halo_step < 1} {
  error "pins: the halo band holds [llength $halo_tracks] tracks for [llength $halo_pairs] pin pairs"
}
set pin_box [lindex [[lindex [[$block findBTerm [lindex $halo_pairs 0 0]] getBPins] 0] getBoxes] 0]
set pin_size [list [expr {[$pin_box getDX] / double($dbu)}] [expr {[$pin_box getDY] / double($dbu)}]]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set index 0
foreach pair $halo_pairs {
  lassign $pair north south
  set x [expr {[lindex $halo_tracks [expr {$index * $halo_step}]] / double($dbu)}]
  place_pin -pin_name $north -layer $pin_ver_layer -location [list $x $die_top] -pin_size $pin_size -force_to_die_boundary
  place_pin -pin_name $south -layer $pin_ver_layer -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
  incr index
}
puts [format "pins: %d halo pin pairs on every %d track of %s from x = %.3f um" [llength $halo_pairs] $halo_step \
  $pin_ver_layer [expr {[lindex $halo_tracks 0] / double($dbu)}]]

# Put every signal pin back on the box of the frozen pin table
# The pin placer weighs the netlist, so revision 1 moved 331 pins by up to a few um. The table
# holds the pins of release 1.1, which chip integration has placed against.
if {$frozen_pins ne ""} {
  set table [open $frozen_pins r]
  set frozen [dict create]
  foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 6} {
      error "pins: can't read the line '$line' of $frozen_pins"
    }
    dict set frozen [lindex $line 0] [lrange $line 1 end]
  }
  close $table
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $frozen $name]} {
      error "pins: $name is not in $frozen_pins"
    }
    lassign [dict get $frozen $name] layer_name x_low y_low x_high y_high
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box getTechLayer] ne $layer || [$box xMin] != $x_low || [$box yMin] != $y_low || [$box xMax] != $x_high
        || [$box yMax] != $y_high} {
      incr moved
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x_low $y_low $x_high $y_high
    $bpin setPlacementStatus PLACED
    dict unset frozen $name
  }
  if {[dict size $frozen] > 0} {
    error "pins: [dict size $frozen] pins of $frozen_pins are no port, such as [lindex [dict keys $frozen] 0]"
  }
  puts "pins: $moved pins moved back to the boxes of $frozen_pins"
}
