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
